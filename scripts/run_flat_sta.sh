#!/usr/bin/env bash
# Flat OpenSTA runs of the block

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: run_flat_sta.sh timing|skew [--lane DIR] [--top DIR] [--lane-netlist FILE] [--top-netlist FILE]
       [--lane-spef FILE] [--top-spef FILE] [--sdc FILE] [--corners LIST] [--modes LIST] [--work DIR]"

# Read the arguments
check=${1:-}
case $check in
  timing) script=$root/scripts/check_flat_timing.tcl; corners="slow fast" ;;
  skew) script=$root/scripts/check_clock_skew.tcl; corners="slow typical fast" ;;
  *) echo "$usage"; exit 2 ;;
esac
shift
lane_dir=$root/build/signoff/cre_lane
top_dir=$root/build/signoff/cre_top
lane_netlist=""
top_netlist=""
lane_spef=""
top_spef=""
sdc=$root/flow/sdc/cre_top.sdc
modes="func shift"
work=$root/build/checks_timing/flat_$check
while [ $# -gt 0 ]; do
  case $1 in
    --lane) lane_dir=$2 ;;
    --top) top_dir=$2 ;;
    --lane-netlist) lane_netlist=$2 ;;
    --top-netlist) top_netlist=$2 ;;
    --lane-spef) lane_spef=$2 ;;
    --top-spef) top_spef=$2 ;;
    --sdc) sdc=$2 ;;
    --corners) corners=$2 ;;
    --modes) modes=$2 ;;
    --work) work=$2 ;;
    *) echo "$usage"; exit 2 ;;
  esac
  shift 2 || { echo "$usage"; exit 2; }
done
name=check_flat_timing
[ $check = skew ] && name=check_clock_skew
mkdir -p "$work"

# A netlist with a few physical-only cells can leave some drivers without parasitics. More than this
# many fails the run.
export FLAT_MAX_UNANNOTATED=${FLAT_MAX_UNANNOTATED:-10}
export FLAT_LIB_DIR=${FLAT_LIB_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}
export FLAT_LANE_NETLIST=$(realpath -ms "${lane_netlist:-$lane_dir/layout/final.v}")
export FLAT_TOP_NETLIST=$(realpath -ms "${top_netlist:-$top_dir/layout/final.v}")
export FLAT_SDC=$(realpath -ms "$sdc")
export FLAT_REPORTS=$(realpath -ms "$work")
lane_dir=$(realpath -ms "$lane_dir")
top_dir=$(realpath -ms "$top_dir")
[ -n "$lane_spef" ] && lane_spef=$(realpath -ms "$lane_spef")
[ -n "$top_spef" ] && top_spef=$(realpath -ms "$top_spef")

# Spine registers and lane port registers must lie within 30 ps of each other at the slow corner.
export FLAT_SKEW_LIMIT=${FLAT_SKEW_LIMIT:-30}
export FLAT_SKEW_CORNERS=${FLAT_SKEW_CORNERS:-slow}

# Start one session for each corner and mode
# A flat session holds 10 to 14 GB, so two run at a time unless FLAT_JOBS says otherwise.
# Sessions run from the project's root, where the constraints expect to be read.
cd "$root"
echo "$name: lane $FLAT_LANE_NETLIST"
echo "$name: top $FLAT_TOP_NETLIST"
echo "$name: constraints $FLAT_SDC, corners $corners, modes $modes"
sessions=()
for corner in $corners; do
  for mode in $modes; do
    while [ "$(jobs -rp | wc -l)" -ge "${FLAT_JOBS:-2}" ]; do
      wait -n
    done
    log=$FLAT_REPORTS/${mode}_${corner}.log
    # Sign-off names its parasitics by process corner
    case $corner in
      slow) spef_name=SS ;;
      typical) spef_name=TT ;;
      fast) spef_name=FF ;;
      *) echo "$name: unknown corner $corner"; exit 2 ;;
    esac
    rm -f "$log.status"
    echo "$name: starting $corner $mode ($log)"
    (
      FLAT_CORNER=$corner SIGNOFF_MODE=$mode \
        FLAT_LANE_SPEF=${lane_spef:-$lane_dir/parasitics/$spef_name.spef} \
        FLAT_TOP_SPEF=${top_spef:-$top_dir/parasitics/$spef_name.spef} \
        sta -no_init -no_splash -threads 1 -exit "$script" > "$log" 2>&1
      status=$?
      echo $status > "$log.status"
      echo "$name: $corner $mode finished, $(tail -n 1 "$log" | sed "s/^$name: $corner $mode: //")"
    ) &
    sessions+=("$corner $mode $log")
  done
done
wait

# Collect each session's result
failed=0
for session in "${sessions[@]}"; do
  read -r corner mode log <<< "$session"
  status=$(cat "$log.status" 2> /dev/null || echo none)
  grep -E "^$name: $corner $mode: " "$log" | grep -vE ": (reading|timing|tracing)" | sed 's/^/  /'
  if [ "$status" != 0 ] || ! tail -n 1 "$log" | grep -q "^$name: $corner $mode: PASS$"; then
    echo "$name: $corner $mode did not pass (exit $status, log $log)"
    grep -E "^Error" "$log" | head -n 5 | sed 's/^/  /'
    failed=$((failed + 1))
  fi
done

# Give the verdict
if [ $failed -ne 0 ]; then
  echo "$name: $failed of ${#sessions[@]} sessions failed"
  echo "$name: FAIL"
  exit 1
fi
echo "$name: ${#sessions[@]} sessions passed"
echo "$name: PASS"
