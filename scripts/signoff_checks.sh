#!/usr/bin/env bash
# Own post-layout checks of both levels

set -uo pipefail
cd "$(dirname "$0")/.."

# Pick the revision's runs, databases and sources
revision=${1:-base}
case $revision in
  base)
    runs=build/signoff
    lane_run=$runs/cre_lane
    top_run=$runs/cre_top
    lane_db=build/cre_lane/6_final.odb
    top_db=build/cre_top/6_final.odb
    lane_views=build/cre_top/lane
    rtl=rtl
    work=build
    ;;
  eco)
    runs=build/signoff
    lane_run=$runs/cre_lane_eco
    top_run=$runs/cre_top_eco
    lane_db=build/eco/cre_lane/6_final.odb
    top_db=build/eco/cre_top/6_final.odb
    lane_views=build/eco/cre_lane/views
    rtl=build/eco/src/rtl
    work=build/eco
    ;;
  *)
    echo "usage: scripts/signoff_checks.sh [base|eco]"
    exit 2
    ;;
esac
echo "checks: $revision revision, sign-off runs $lane_run and $top_run"
logs=$work/checks
mkdir -p "$logs"
passed=0
failed=0
failures=()

# Run one named check and count it
check() {
    local name=$1
    shift
    echo "checks: $name: $*"
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "checks: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "checks: $name FAILED in $((SECONDS - start)) s"
    fi
    tail -n 3 "$logs/$name.log" | sed 's/^/    /'
}

# Sign-off verdict of each level
verdict() {
    python3 - "$1" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
print("verdict:", report.get("verdict"))
sys.exit(0 if report.get("verdict") == "PASS" else 1)
PY
}
check verdict_lane verdict $lane_run/report.json
check verdict_top verdict $top_run/report.json

# Scan shift through every chain of each level
check scan_lane python3 scripts/check_scan_shift.py cre_lane --lane-netlist $lane_run/layout/final.v \
    --work $work/checks_timing/scan_cre_lane
check scan_top python3 scripts/check_scan_shift.py cre_top --lane-netlist $lane_run/layout/final.v \
    --top-netlist $top_run/layout/final.v --work $work/checks_timing/scan_cre_top

# Reset from unknown state
check reset_x bash scripts/check_reset_x.sh $rtl

# Flat timing and clock skew across the hierarchy
check flat_timing bash scripts/run_flat_sta.sh timing --lane $lane_run --top $top_run \
    --work $work/checks_timing/flat_timing
check clock_skew bash scripts/run_flat_sta.sh skew --lane $lane_run --top $top_run \
    --work $work/checks_timing/flat_skew

# Cell flavours, utilization, channels and counts
check physical scripts/check_physical.tcl all -lane $lane_db -top $top_db

# Static drop of each level, the top with its own lane's power
check ir_lane scripts/check_ir.tcl lane $lane_db -report_dir $work/ir/cre_lane
lane_power=$(cat $work/ir/cre_lane/power_mw 2> /dev/null || echo none)
check ir_top scripts/check_ir.tcl top $top_db -lane_power_mw $lane_power -lane_views $lane_views \
    -report_dir $work/ir/cre_top

# Added and moved cells of the ECO lane against the base lane
if [ $revision = eco ]; then
    check eco_cells scripts/check_eco_cells.tcl -base build/cre_lane/6_final.odb -eco $lane_db
fi

echo "checks: failed: ${failures[*]:-none}"
echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
