# Constraint, macro and supply checks

source $::env(FLOW_SCRIPTS)/open.tcl
set passed 0
set failed 0
proc verdict {ok name detail} {
    if {$ok} {
        incr ::passed
        puts "ci_checks: PASS $name: $detail"
    } else {
        incr ::failed
        puts "ci_checks: FAIL $name: $detail"
    }
}

# Make every object query of the SDC fail when it matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename $command ci_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [ci_COMMAND {*}$args]
        if {![llength $found]} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}

# Read the constraints in the mode under test
set mode $::env(CHECK_MODE)
set ::env(SIGNOFF_MODE) [expr {$mode eq "flow" ? "" : $mode}]
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    verdict 0 "sdc:$mode" $message
} elseif {$mode eq "shift"} {
    verdict 1 "sdc:$mode" "every query matched"
    source $::env(FLOW_SCRIPTS)/shift_coverage.tcl
    set faults [shift_coverage_faults "ci_checks: shift" scan_out*]
    verdict [expr {![llength $faults]}] "endpoints:$mode" \
        [expr {[llength $faults] ? [join $faults ", "] : "every endpoint constrained, every register clocked, every scan input and output timed"}]
} else {
    verdict 1 "sdc:$mode" "every query matched"
    set clean [check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay]
    verdict $clean "endpoints:$mode" "[expr {$clean ? "every endpoint constrained" : "unconstrained endpoints or unclocked registers, listed above"}]"
}
if {$mode ne "func"} {
    puts "ci_checks: $passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# Macros are placed, inside the core and apart
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set clash 0
    foreach other $boxes {
        lassign $other x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            set clash 1
        }
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]
    verdict [expr {$inside && !$clash && $fixed}] "macro [$inst getName]" \
        "[$inst getPlacementStatus] [$inst getOrient], [expr {$inside ? "inside" : "outside"}] the core, [expr {$clash ? "overlapping" : "clear"}]"
}

# Every supply pin is on its net and the grid holds together
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {[llength $open_supplies] == 0}] "supply:pins" \
    "[llength $open_supplies] supply pins off their net[expr {[llength $open_supplies] ? ", first [lindex $open_supplies 0]" : ""}]"
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        verdict 0 "supply:$net" $message
    } else {
        verdict 1 "supply:$net" "grid and every placed instance connected"
    }
}

puts "ci_checks: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
