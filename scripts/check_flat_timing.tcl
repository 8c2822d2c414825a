# Flat timing of the block

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set tag "check_flat_timing: $corner $mode"
source [file join [file dirname [info script]] read_flat_design.tcl]

# Require full coverage in shift
if {$mode eq "shift"} {
    source [file join [file dirname [info script]] ../flow/scripts/shift_coverage.tcl]
    set faults [shift_coverage_faults $tag {scan_out*}]
    if {[llength $faults]} {
        fail [join $faults ", "]
    }
}

# Report setup and hold
puts "$tag: timing"
set failures {}
foreach {check side} {setup max hold min} {
    set report $reports/${check}_${mode}_${corner}.rpt
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 > $report
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![string is double -strict $worst] || abs($worst) > 1e6} {
        fail "no $check paths were timed"
    }
    puts [format "%s: %s worst slack %.1f ps, total negative slack %.1f ps (%s)" $tag $check $worst $total $report]

    # List the five worst paths
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        puts [format "%s:   %s %8.1f ps  %s -> %s" $tag $check [get_property $path_end slack] $start $end]
    }
    if {$worst < 0} {
        lappend failures $check
    }
}

# Give the verdict
if {[llength $failures]} {
    fail "negative [join $failures { and }] slack"
}
puts "$tag: PASS"
