#!/bin/bash
# Physical checks on bad databases

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/checks_phys
work=$root/build/test_checks_phys
mkdir -p "$work"
passed=0
failed=0

# Take the final databases, or the placed ones before routing
pick() {
    if [ -f "$root/build/$1/6_final.odb" ]; then
        echo "$root/build/$1/6_final.odb"
    else
        echo "$root/build/$1/3_place.odb"
    fi
}
lane_db=$(pick cre_lane)
top_db=$(pick cre_top)
for db in "$lane_db" "$top_db"; do
    if [ ! -f "$db" ]; then
        echo "test_checks_phys: FAIL no database at $db"
        echo "test_checks_phys: 0 passed, 1 failed"
        exit 1
    fi
done
echo "test_checks_phys: lane $lane_db"
echo "test_checks_phys: top $top_db"

# Write a bad database from a good one with an edit script
# The new database is left in bad, which stays empty when the edit fails.
spoil() {
    local edit=$1 input=$2
    bad=""
    echo "test_checks_phys: writing $edit.odb"
    if ! IN_DB=$input OUT_DB=$work/$edit.odb openroad -no_init -no_splash -threads 3 -exit "$cases/$edit.tcl" \
        > "$work/$edit.log" 2>&1; then
        echo "test_checks_phys: FAIL the edit $edit did not run, see $work/$edit.log"
        failed=$((failed + 1))
        return
    fi
    grep "^$edit:" "$work/$edit.log" | sed 's/^/    /'
    bad=$work/$edit.odb
}

# Expect a nonzero exit and a FAIL line for the item
expect_fail() {
    local name=$1 pattern=$2
    shift 2
    echo "test_checks_phys: running $name"
    "$@" > "$work/$name.out" 2>&1
    local status=$?
    grep -E "^(check_(physical|ir|vt_swaps)|find_supply_contacts): (PASS|FAIL)" "$work/$name.out" | sed 's/^/    /'
    if [ $status -ne 0 ] && grep -Eq "$pattern" "$work/$name.out"; then
        echo "test_checks_phys: PASS $name fails as it should"
        passed=$((passed + 1))
    else
        echo "test_checks_phys: FAIL $name: exit $status, no line matching '$pattern'"
        failed=$((failed + 1))
    fi
}

# Read a figure from a check's output
figure() {
    grep -E "$2" "$work/$1.out" | head -1 | grep -Eo "$3" | head -1 | grep -Eo '[0-9.]+' | head -1
}

# Count an outcome that compares two figures
judge() {
    local name=$1 ok=$2 detail=$3
    if [ "$ok" = 1 ]; then
        echo "test_checks_phys: PASS $name: $detail"
        passed=$((passed + 1))
    else
        echo "test_checks_phys: FAIL $name: $detail"
        failed=$((failed + 1))
    fi
}

# SLVT share
spoil slvt_swap "$lane_db"
[ -n "$bad" ] && expect_fail slvt "FAIL slvt cre_lane:" \
    "$root/scripts/check_physical.tcl" slvt -lane "$bad" -top "$top_db"

# Lane utilization, against the good lane's figure
spoil utilization_thin "$lane_db"
if [ -n "$bad" ]; then
    expect_fail utilization "FAIL utilization:" "$root/scripts/check_physical.tcl" utilization -lane "$bad"
    # Read no pending list, which would turn the floorplan check's miss into an open item
    expect_fail floorplan_utilization "check_floorplan: FAIL utilization:" \
        env DB="$bad" PENDING=/dev/null openroad -no_init -no_splash -threads 3 -exit "$root/scripts/check_floorplan.tcl"
    "$root/scripts/check_physical.tcl" utilization -lane "$lane_db" > "$work/utilization_good.out" 2>&1
    good_figure=$(figure utilization_good "utilization:" '[0-9.]+%')
    bad_figure=$(figure utilization "utilization:" '[0-9.]+%')
    judge "utilization figure" "$(awk -v b="$bad_figure" -v g="$good_figure" 'BEGIN { print (b != "" && g != "" && b < g) ? 1 : 0 }')" \
        "${bad_figure:-none}% with a third of the cells removed, ${good_figure:-none}% before"
fi

# Channels
spoil channel_widen "$top_db"
[ -n "$bad" ] && expect_fail channels "FAIL channel u_lane0 to u_lane1:" \
    "$root/scripts/check_physical.tcl" channels -top "$bad"

# Macros over all levels
# The lane loses one SRAM, so the block loses eight.
spoil macro_drop "$lane_db"
[ -n "$bad" ] && expect_fail cells "FAIL macros: 24 " \
    "$root/scripts/check_physical.tcl" cells -lane "$bad" -top "$top_db"

# IR drop of the lane, against the good lane's figure
spoil ir_one_pin "$lane_db"
if [ -n "$bad" ]; then
    expect_fail ir "FAIL VDD:" "$root/scripts/check_ir.tcl" lane "$bad" -report_dir "$work/ir_bad"
    echo "test_checks_phys: running ir on the good lane for comparison"
    "$root/scripts/check_ir.tcl" lane "$lane_db" -report_dir "$work/ir_good" > "$work/ir_good.out" 2>&1
    good_figure=$(figure ir_good "check_ir: (PASS|FAIL) VDD:" '\([0-9.]+%\)')
    bad_figure=$(figure ir "check_ir: (PASS|FAIL) VDD:" '\([0-9.]+%\)')
    judge "ir figure" "$(awk -v b="$bad_figure" -v g="$good_figure" 'BEGIN { print (b != "" && g != "" && b > g) ? 1 : 0 }')" \
        "VDD drop ${bad_figure:-none}% through one pin, ${good_figure:-none}% through all"
fi

# Supply contacts (a diagnostic for the top's lvs shorts)
spoil supply_contact "$top_db"
[ -n "$bad" ] && expect_fail supply_contacts "find_supply_contacts: FAIL 1 contacts" \
    openroad -python -no_init -exit "$root/scripts/find_supply_contacts.py" "$bad"
spoil supply_bridge "$top_db"
[ -n "$bad" ] && expect_fail supply_bridge "find_supply_contacts: FAIL VDD and VSS joined" \
    openroad -python -no_init -exit "$root/scripts/find_supply_contacts.py" "$bad" --trace

# Threshold-voltage swaps (the lane ECO's swap-only mode)
spoil resize_cell "$lane_db"
[ -n "$bad" ] && BEFORE_DB=$lane_db AFTER_DB=$bad expect_fail vt_swaps "check_vt_swaps: FAIL .* not a threshold-voltage twin" \
    openroad -no_init -no_splash -exit "$root/scripts/check_vt_swaps.tcl"
spoil drop_wire "$lane_db"
[ -n "$bad" ] && BEFORE_DB=$lane_db AFTER_DB=$bad expect_fail vt_swaps_wire "check_vt_swaps: FAIL 1 nets lost their wires" \
    openroad -no_init -no_splash -exit "$root/scripts/check_vt_swaps.tcl"
spoil vt_twin "$lane_db"
if [ -n "$bad" ]; then
    echo "test_checks_phys: running vt_swaps_twin"
    BEFORE_DB=$lane_db AFTER_DB=$bad openroad -no_init -no_splash -exit "$root/scripts/check_vt_swaps.tcl" \
        > "$work/vt_swaps_twin.out" 2>&1
    status=$?
    grep -E "^check_vt_swaps: (PASS|FAIL)" "$work/vt_swaps_twin.out" | sed 's/^/    /'
    judge "vt_swaps_twin" "$([ $status -eq 0 ] && grep -q '^check_vt_swaps: PASS 1 cells swapped' "$work/vt_swaps_twin.out" && echo 1 || echo 0)" \
        "one LVT inverter swapped for its SLVT twin passes"
fi

echo "test_checks_phys: $passed passed, $failed failed"
[ $failed -eq 0 ]
