#!/usr/bin/env bash
# Bad inputs for the scan and flat timing checks

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/checks
lane_dir=${LANE_DIR:-$root/build/signoff/cre_lane}
top_dir=${TOP_DIR:-$root/build/signoff/cre_top}
work=$root/build/checks_timing/self_test
mkdir -p "$work"
failures=0

# Run a check that must fail, and require its own reason in the log
expect_failure() {
  local name=$1 reason=$2
  shift 2
  local log=$work/$name.log
  if "$@" > "$log" 2>&1; then
    echo "test_checks_timing: $name passed, but it must fail (log $log)"
    return 1
  fi
  if ! grep -qE "$reason" "$log"; then
    echo "test_checks_timing: $name failed for another reason than '$reason' (log $log):"
    tail -n 5 "$log" | sed 's/^/  /'
    return 1
  fi
  echo "test_checks_timing: $name failed as it must: $(grep -m 1 -E "$reason" "$log")"
}

# Require further lines in the log of a check that has failed
expect_lines() {
  local name=$1
  shift
  local line
  for line in "$@"; do
    if ! grep -qE "$line" "$work/$name.log"; then
      echo "test_checks_timing: $name has no line matching '$line' (log $work/$name.log)"
      return 1
    fi
  done
  echo "test_checks_timing: $name also shows the other $# lines it must"
}

# Run a check that must pass on the sound twin of a bad input
expect_success() {
  local name=$1
  shift
  local log=$work/$name.log
  if ! "$@" > "$log" 2>&1; then
    echo "test_checks_timing: $name failed, but it must pass (log $log):"
    tail -n 5 "$log" | sed 's/^/  /'
    return 1
  fi
  echo "test_checks_timing: $name passed as it must"
}

# Run the constraint check of CI on the clock-gate case
# The case's lane stands in for the placed lane, and its own constraints for the lane's.
ci_check() {
  make -s --no-print-directory -C "$root" -f flow/stage.mk FLOW_HOME=/opt/orfs/flow CONFIG="$root/flow/cre_lane/config.mk" \
    NUM_CORES=1 LEVEL=cre_lane FLOW_SCRIPTS="$root/flow/scripts" INPUT_DB="$cases/shift_gate_lane.v" \
    SDC_FILE="$cases/$1.sdc" CHECK_MODE=shift SCRIPT="$root/flow/scripts/ci_checks.tcl" LOG="$work/ci_$1.openroad.log" run
}
echo "test_checks_timing: CI's shift check with scan_en held at the port, so a clock gate stops the clock"
expect_failure ci_shift_port "FAIL endpoints:shift: .*registers get no rising clock edge" ci_check shift_gate_port \
  && expect_lines ci_shift_port "1 of 3 register clock pins get no rising clock edge, first f1/CLK" \
  "2 of 4 SI pins and scan outputs without a setup or hold check, first f1/SI, f2/SI" \
  && expect_success ci_shift_sound ci_check shift_gate \
  || failures=$((failures + 1))

# Run both flat checks on the clock-gate case, eight lanes on one chain
# The case's parasitics are a lumped capacitance on each net, and the nets that enter the lanes read as
# partly annotated, so the case allows them.
flat_case() {
  FLAT_MAX_UNANNOTATED=40 "$root/scripts/run_flat_sta.sh" "$1" --lane-netlist "$cases/shift_gate_lane.v" \
    --top-netlist "$cases/shift_gate_top.v" --lane-spef "$cases/shift_gate_lane.spef" --top-spef "$cases/shift_gate_top.spef" \
    --sdc "$cases/$2.sdc" --corners slow --modes shift --work "$work/flat_$1_$2"
}
echo "test_checks_timing: flat timing in shift with scan_en held at the port"
expect_failure flat_shift_port "8 registers get no rising clock edge" flat_case timing shift_gate_port \
  && expect_lines flat_shift_port "8 of 24 register clock pins get no rising clock edge, first u_lane0/f1/CLK" \
  "unconstrained endpoints or ports without delays" "16 of 25 SI pins and scan outputs without a setup or hold check" \
  && expect_success flat_shift_sound flat_case timing shift_gate \
  || failures=$((failures + 1))
echo "test_checks_timing: clock skew in shift with scan_en held at the port"
expect_failure skew_shift_port "8 registers get no rising clock edge" flat_case skew shift_gate_port \
  || failures=$((failures + 1))

# Require the routed data of both levels
for file in "$lane_dir/layout/final.v" "$top_dir/layout/final.v" "$lane_dir/parasitics/SS.spef" "$top_dir/parasitics/SS.spef"; do
  if [ ! -f "$file" ]; then
    echo "test_checks_timing: missing $file, so the flat checks cannot be tested on the routed block"
    echo "test_checks_timing: $failures of 3 clock-gate cases were not caught, the 6 other bad inputs were not run"
    echo "test_checks_timing: FAIL"
    exit 1
  fi
done

# Shift through a lane whose chain 2 has an inverter added
echo "test_checks_timing: scan shift through an added inverter"
expect_failure scan_inverter "chain 2: 3 flops, inverted, .* WRONG" \
  "$root/scripts/check_scan_shift.py" cre_lane --lane-netlist "$cases/scan_inverter.v" --work "$work/scan_inverter" \
  || failures=$((failures + 1))

# Shift through a top whose stage flops are crossed, unclocked or off the chains
# Chains 0 and 8 are sound and must still pass, through two stage flops and through one.
echo "test_checks_timing: scan shift through faulty stage flops at the top"
expect_failure scan_stages "chain 6: 5 flops, inverted, .* unknown: WRONG" \
  "$root/scripts/check_scan_shift.py" cre_top --lane-netlist "$cases/scan_stage_lane.v" \
  --top-netlist "$cases/scan_stage_top.v" --work "$work/scan_stages" \
  && expect_lines scan_stages "chain 1: scan_out\[1\] is fed from scan_in\[2\]" \
  "1 flops without scan on no chain, first stray_flop" \
  "chain 0: 5 flops, inverted, .* 0 wrong, 0 unknown: ok" \
  "chain 8: 3 flops, inverted, .* 0 wrong, 0 unknown: ok" \
  || failures=$((failures + 1))

# Drop the first 20 nets of the lane's parasitics
echo "test_checks_timing: writing lane parasitics with 20 nets removed"
awk '/^\*D_NET/ { count++; drop = (count <= 20) } !drop { print } /^\*END/ { drop = 0 }' \
  "$lane_dir/parasitics/SS.spef" > "$work/lane_missing_nets.spef"

# Run the three flat sessions side by side
echo "test_checks_timing: flat timing with a setup uncertainty over the period"
expect_failure flat_uncertainty "negative setup" \
  "$root/scripts/run_flat_sta.sh" timing --lane "$lane_dir" --top "$top_dir" --sdc "$cases/setup_uncertainty.sdc" \
  --corners slow --modes func --work "$work/flat_uncertainty" &
uncertainty=$!
echo "test_checks_timing: flat timing with nets missing from the lane parasitics"
expect_failure flat_missing_nets "drivers lack parasitics" \
  "$root/scripts/run_flat_sta.sh" timing --lane "$lane_dir" --top "$top_dir" --lane-spef "$work/lane_missing_nets.spef" \
  --corners slow --modes func --work "$work/flat_missing_nets" &
missing_nets=$!
echo "test_checks_timing: clock skew and slew with a clock slew limit of 1 ps"
expect_failure skew_slew_limit "clock pins over the max_transition" \
  "$root/scripts/run_flat_sta.sh" skew --lane "$lane_dir" --top "$top_dir" --sdc "$cases/clock_slew_limit.sdc" \
  --corners slow --modes func --work "$work/skew_slew_limit" &
slew_limit=$!
for job in $uncertainty $missing_nets $slew_limit; do
  wait $job || failures=$((failures + 1))
done

# A lane whose clock is stopped at its entry: its port registers get no arrival
# The run is in func, because in shift the coverage check would stop the session first.
echo "test_checks_timing: clock skew with lane 3's clock stopped"
expect_failure skew_clock_stopped "registers get no clock arrival" \
  "$root/scripts/run_flat_sta.sh" skew --lane "$lane_dir" --top "$top_dir" --sdc "$cases/clock_stopped.sdc" \
  --corners slow --modes func --work "$work/skew_clock_stopped" \
  || failures=$((failures + 1))

# Give the verdict
if [ $failures -ne 0 ]; then
  echo "test_checks_timing: $failures of 9 bad inputs were not caught"
  echo "test_checks_timing: FAIL"
  exit 1
fi
echo "test_checks_timing: all 9 bad inputs were caught"
echo "test_checks_timing: PASS"
