# Block top: clock slew
#
# After the tree builder, 14 clock pins had more than 60 ps of slew at TT, on long leaf wires and on
# a repair buffer's wire. This stage buffers the long clock wires, upsizes any clock driver whose
# sinks still see too much slew, and repairs hold and setup again. It also lists the south scan stage
# flops that arrive apart from the mean register arrival.

source $::env(FLOW_SCRIPTS)/top_wrap.tcl
source $::env(FLOW_SCRIPTS)/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

proc register_clock_pins {} {
    return [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"]
}

# Mean register arrival at the slow corner
proc mean_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [register_clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

proc report_clock_slew {label} {
    set over 0
    set worst 0.0
    foreach pin [register_clock_pins] {
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $::env(CLOCK_SLEW_TARGET)} {
            incr over
        }
    }
    puts [format "clock ports: %s, %d clock pins over %s ps at the slow corner, worst %.1f ps" $label $over \
        $::env(CLOCK_SLEW_TARGET) $worst]
}

estimate_parasitics -placement
report_clock_slew "after the tree"

# Buffer long clock wires
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE)
estimate_parasitics -placement
report_clock_slew "after buffering clock wires longer than $::env(CLOCK_MAX_WIRE) um"

# Upsize the drivers of clock nets whose sinks still see too much slew
set upsized 0
set strong [[ord::get_db] findMaster $::env(CLOCK_STRONG_BUFFER)]
foreach pin [register_clock_pins] {
    if {[get_property $pin slew_max] <= $::env(CLOCK_SLEW_TARGET)} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne [$strong getName]} {
        $inst swapMaster $strong
        incr upsized
    }
}
estimate_parasitics -placement
report_clock_slew "after upsizing $upsized clock drivers to $::env(CLOCK_STRONG_BUFFER)"

# Bring the port registers to their mean arrival
# The long-wire buffers of the tree lie on some branches only, so a few port registers hang far from
# the others (73 ps late and 58 ps early at sign-off, against 55.6). An early one gets delay
# buffers on its clock pin, and a late one moves to a nearby leaf of the tree that arrives earlier.
proc db_pin {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    return [get_pins [string map {[ \[ ] \]} $name]]
}

proc is_flop {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}

# Registers reached from the data ports through logic
proc port_register_clock_pins {} {
    set block [ord::get_db_block]
    set names {cand_valid cand_data* res_ready rst_core_n cand_ready res_valid res_data*}
    set cells {}
    foreach bterm [$block getBTerms] {
        set match 0
        foreach pattern $names {
            if {[string match $pattern [$bterm getName]]} {
                set match 1
            }
        }
        if {!$match} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set nets [list [$bterm getNet]]
        set seen {}
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$input != [$iterm isInputSignal] || ($input == 0 && ![$iterm isOutputSignal])} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                if {[is_flop $inst]} {
                    if {![string match scan_*_stage* [$inst getName]]} {
                        dict set cells [$inst getName] $inst
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} {
                        continue
                    }
                    if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
                        lappend nets $next
                    }
                }
            }
        }
    }
    set pins {}
    dict for {name inst} $cells {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [db_pin $iterm]
            }
        }
    }
    return $pins
}

proc port_register_spread {label} {
    set arrivals {}
    foreach pin [port_register_clock_pins] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set early [expr {$mean - [tcl::mathfunc::min {*}$arrivals]}]
    set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
    puts [format "clock ports: %s, %d port registers, mean %.1f ps, earliest -%.1f, latest +%.1f" $label \
        [llength $arrivals] $mean $early $late]
    return $mean
}

set mean [port_register_spread "before balancing"]
set tolerance $::env(CLOCK_PORT_TOLERANCE)
set leaves {}
foreach inst [$block getInsts] {
    set output [$inst getFirstOutput]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL"} {
        continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend leaves [list $inst [get_property [db_pin $output] arrival_max_rise]]
    }
}
# Put one buffer between a clock pin and its net
# insert_buffer crashes on these leaf nets, so the buffer is made in the database.
proc delay_clock_pin {iterm} {
    set block [ord::get_db_block]
    set index [incr ::clock_port_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PORT_BUFFER)] clock_port_delay_$index]
    set net [odb::dbNet_create $block clock_port_delay_net_$index]
    $net setSigType CLOCK
    set source [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set box [[$iterm getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

set ::clock_port_buffers 0
set delayed 0
set moved 0
foreach pin [port_register_clock_pins] {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    set iterm [sta::sta_to_db_pin $pin]
    set box [[$iterm getInst] getBBox]
    if {$offset < -$tolerance} {
        set count [expr {min(4, int(round(-$offset / $::env(CLOCK_PORT_STEP))))}]
        for {set index 0} {$index < $count} {incr index} {
            delay_clock_pin $iterm
        }
        incr delayed
    } elseif {$offset > $tolerance} {
        set driver [[$iterm getNet] getFirstOutput]
        set current [get_property [db_pin $driver] arrival_max_rise]
        set want [expr {$current - $offset}]
        set best ""
        set best_error $offset
        foreach leaf $leaves {
            lassign $leaf inst arrival
            set lbox [$inst getBBox]
            set distance [expr {abs([$lbox xMin] - [$box xMin]) / double($dbu) + abs([$lbox yMin] - [$box yMin]) / double($dbu)}]
            if {$distance > $::env(CLOCK_PORT_REACH)} {
                continue
            }
            set error [expr {abs($arrival - $want)}]
            if {$error < $best_error} {
                set best $inst
                set best_error $error
            }
        }
        if {$best ne ""} {
            set net [[$best getFirstOutput] getNet]
            $iterm disconnect
            $iterm connect $net
            incr moved
        }
    }
}
estimate_parasitics -placement
puts "clock ports: $delayed early port registers delayed, $moved late ones moved to earlier leaves"
port_register_spread "after balancing"

# Legalize, then repair hold and setup again
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -setup_margin 0
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS)
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
set mean [mean_arrival]
foreach pin [get_pins scan_*_stage*/CLK] {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {abs($offset) > $::env(CLOCK_STAGE_TOLERANCE)} {
        puts [format "clock ports: %s %.1f ps from the mean %.1f ps" [get_full_name $pin] $offset $mean]
    }
}
report_clock_slew "final"
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

global_connect
write_db $::env(OUTPUT_DB)
