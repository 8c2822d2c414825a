# Late clock branches on the routed top
#
# Uses clock_root from flow/scripts/clock_balance.tcl.

# Registers that take a data input port or drive an output port, as sign-off's port skew counts them
# The scan stage flops at the south pins are left out: they are clocked apart (see the top's sign-off
# configuration, [[timing.offset]]). The top chains' first and last flops, which meet the scan ports
# directly, count (scan_en, held by case analysis in sign-off's modes, does not): on run top-pad sign-off read u_collector.u_order_fifo.entry_q[54], the first flop of
# the chain from scan_in[35], 58.2 ps before the mean, while this step had left it out with every
# register behind a scan port.
proc port_register_clock_pins {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {clk_core scan_en}} {
            lappend inputs $port
        }
    }
    set cells [dict create]
    foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
                     [get_fanin -to [all_outputs] -flat -startpoints_only]] {
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
            continue
        }
        set name [get_full_name $cell]
        if {[string match scan_in_stage* $name] || [string match scan_out_stage* $name]} {
            continue
        }
        dict set cells $name $cell
    }
    set pins {}
    dict for {name cell} $cells {
        foreach pin [get_pins -of_objects $cell] {
            if {![get_property $pin is_register_clock]} {
                continue
            }
            if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                continue
            }
            lappend pins $pin
        }
    }
    return $pins
}

# Move late gated branches up the tree
# Clock gates are balanced on placement parasitics, before the long clock wires to the far edges are
# routed. A gate whose port registers arrive more than `limit` ps after the mean of all port registers
# (slow corner, extracted parasitics) takes its clock from a net higher up the tree, skipping the
# buffers between, until its latest port register lies within `target` ps of the mean, as long as its
# earliest stays within `limit` ps. Buffers left without loads are removed.
proc climb_late_branches {limit target max_stages} {
    global block clock_roots
    array unset clock_roots
    set arrivals {}
    foreach pin [port_register_clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            continue
        }
        lappend arrivals $arrival
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend branches [clock_root [$iterm getNet]] $arrival
    }
    if {![llength $arrivals]} {
        error "clock climb: no port register with a clock arrival"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock climb: %d port registers, mean arrival %.1f ps" [llength $arrivals] $mean]
    set climbed 0
    set removed 0
    dict for {root values} $branches {
        set latest [tcl::mathfunc::max {*}$values]
        set earliest [tcl::mathfunc::min {*}$values]
        if {[string match net:* $root] || $latest - $mean <= $limit} {
            continue
        }
        set gate [$block findInst $root]
        set clock_pin [$gate findITerm CLK]
        if {$clock_pin eq "NULL"} {
            puts [format "clock climb: %s is no clock gate, its port registers stay up to %.1f ps late" $root [expr {$latest - $mean}]]
            continue
        }
        set gate_arrival [get_property [get_pins $root/CLK] arrival_max_rise]
        set net [$clock_pin getNet]
        set chosen ""
        set gain 0.0
        for {set stage 0} {$stage < $max_stages} {incr stage} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set input [[$driver getInst] findITerm A]
            set net [$input getNet]
            set gain [expr {$gate_arrival - [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]}]
            if {$earliest - $gain < $mean - $limit} {
                break
            }
            set chosen $net
            set chosen_gain $gain
            if {$latest - $gain <= $mean + $target} {
                break
            }
        }
        if {$chosen eq ""} {
            puts [format "clock climb: %s (%d port registers, %.1f to %.1f ps from the mean) has no net to climb to" \
                $root [llength $values] [expr {$earliest - $mean}] [expr {$latest - $mean}]]
            continue
        }
        set old_net [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $chosen
        incr climbed
        puts [format "clock climb: %s (%d port registers, %.1f to %.1f ps from the mean) now on %s, about %.1f ps earlier" \
            $root [llength $values] [expr {$earliest - $mean}] [expr {$latest - $mean}] [$chosen getName] $chosen_gain]
        # Remove the buffers that drive nothing now
        set net $old_net
        while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set next [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set net $next
        }
    }
    puts "clock climb: $climbed clock gates moved up the tree, $removed buffers removed"

    # Port registers still late move to an earlier leaf of their own branch
    # Only a leaf under the same clock gate (or the same free tree) may take a register, within
    # `reach` um of it and with at most `fanout` loads, at least 10 ps earlier than its own and within
    # `target` ps of the mean; of those, the one nearest the mean. The leaf's driver must be a buffer
    # of drive 8 or more: on run top-pad this step put two decoder registers on a BUFx4 balance net
    # about 80 um away, and sign-off read 88.0 ps of clock slew at TT on them against 60.
    # A leaf's arrival at the register is taken as its driver's output arrival plus 0.25 ps a um of
    # distance (about what the extracted leaf wires of the top show at the slow corner).
    set reach 60.0
    set per_um 0.25
    set fanout 24
    set min_drive 8
    set dbu [$block getDefUnits]
    array unset clock_roots
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set net [$output getNet]
        dict lappend leaves [clock_root $net] [list $inst $net]
    }
    # Estimated arrival of each port register, updated as registers move
    set estimates [dict create]
    foreach pin [port_register_clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            continue
        }
        dict set estimates [get_full_name $pin] [list $pin $arrival]
    }
    # The mean again, now that the climbed gates' registers arrive earlier
    set arrivals {}
    dict for {name entry} $estimates {
        lappend arrivals [lindex $entry 1]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock climb: mean arrival %.1f ps after the gates moved" $mean]
    set ::climb_registers {}
    set moved 0
    dict for {name entry} $estimates {
        lassign $entry pin arrival
        if {$arrival - $mean <= $target} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set register [$iterm getInst]
        set root [clock_root [$iterm getNet]]
        if {![dict exists $leaves $root]} {
            continue
        }
        lassign [$register getLocation] rx ry
        set best ""
        set best_arrival $arrival
        foreach leaf [dict get $leaves $root] {
            lassign $leaf inst net
            if {$net eq [$iterm getNet] || [llength [$net getITerms]] > $fanout} {
                continue
            }
            if {[buffer_drive [[$inst getMaster] getName]] < $min_drive} {
                continue
            }
            lassign [$inst getLocation] bx by
            set distance [expr {hypot($bx - $rx, $by - $ry) / $dbu}]
            if {$distance > $reach} {
                continue
            }
            set leaf_arrival [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] + $per_um * $distance}]
            if {$leaf_arrival < $mean - $target || $leaf_arrival > $arrival - 10.0} {
                continue
            }
            if {$best ne "" && abs($leaf_arrival - $mean) >= abs($best_arrival - $mean)} {
                continue
            }
            set best $net
            set best_arrival $leaf_arrival
        }
        if {$best eq ""} {
            puts [format "clock climb: %s stays %.1f ps after the mean, no earlier leaf of drive %d within %g um" \
                [$register getName] [expr {$arrival - $mean}] $min_drive $reach]
            continue
        }
        $iterm disconnect
        $iterm connect $best
        lappend ::climb_registers $pin
        dict set estimates $name [list $pin $best_arrival]
        incr moved
        puts [format "clock climb: %s from %.1f to about %.1f ps after the mean, on %s" \
            [$register getName] [expr {$arrival - $mean}] [expr {$best_arrival - $mean}] [$best getName]]
    }
    puts "clock climb: $moved port registers moved to an earlier leaf"

    # Port registers that no leaf serves get a buffer of their own
    # A register still more than `target` ps after the mean takes a new buffer, fed from the clock net
    # of its own branch (the same clock gate, or the free tree) that has a pin within `far_reach` um
    # of it and whose arrival there, plus the wire from there and the new buffer's delay, comes nearest
    # the mean, if within `limit` ps of it. Within `near_reach` um a BUFx4 sits beside the register;
    # further, a BUFx12f sits halfway between the tapped pin and the register. (The two decoder
    # registers at the west edge have no clock net of their branch within 60 um that arrives near the
    # mean; with the BUFx12f at the tapped pin, about 75 um away, sign-off read 74.1 ps of clock slew
    # at TT on them in run top-climb, against 60.) A register that an earlier one's tap serves shares
    # its buffer. A register more than `target` ps before the mean takes one or two buffers in front
    # of its clock pin. A buffer's delay is taken as `buffer_delay` ps at the slow corner.
    set buffer_delay 20.0
    set near_reach 40.0
    set far_reach 120.0
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set far_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    if {$master eq "NULL" || $far_master eq "NULL"} {
        error "clock climb: buffer masters missing"
    }
    # Clock nets by the root of their branch
    array unset clock_roots
    set branch_nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
            dict lappend branch_nets [clock_root $net] $net
        }
    }
    set inserted 0
    set serial 0
    set far_taps {}
    dict for {name entry} $estimates {
        lassign $entry pin arrival
        set iterm [sta::sta_to_db_pin $pin]
        set register [$iterm getInst]
        lassign [$register getLocation] rx ry
        if {$arrival - $mean > $target} {
            # Late: feed a new buffer from a clock net of the same branch that passes near
            set root [clock_root [$iterm getNet]]
            set best ""
            set best_arrival $arrival
            set found [dict create]
            foreach net [dict get $branch_nets $root] {
                if {$net eq [$iterm getNet]} {
                    continue
                }
                # The new buffer's wire joins the net at its pin nearest the register, and arrives
                # there later by `per_um` ps a um
                set nearest ""
                foreach pin_term [$net getITerms] {
                    set pin_inst [$pin_term getInst]
                    if {[[$pin_inst getMaster] isBlock]} {
                        continue
                    }
                    lassign [$pin_inst getLocation] px py
                    set pin_distance [expr {hypot($px - $rx, $py - $ry) / $dbu}]
                    if {$nearest eq "" || $pin_distance < $distance} {
                        set nearest $pin_term
                        set distance $pin_distance
                    }
                }
                if {$nearest eq "" || $distance > $far_reach} {
                    continue
                }
                set nearest_inst [$nearest getInst]
                set nearest_pin [get_pins [$nearest_inst getName]/[[$nearest getMTerm] getName]]
                set pin_arrival [get_property $nearest_pin arrival_max_rise]
                if {![string is double -strict $pin_arrival] || abs($pin_arrival) > 1e9} {
                    continue
                }
                set estimate [expr {$pin_arrival + $per_um * $distance + $buffer_delay}]
                set tier [expr {$distance <= $reach ? "near" : "far"}]
                if {![dict exists $found $tier] || abs($estimate - $mean) < abs([lindex [dict get $found $tier] 1] - $mean)} {
                    dict set found $tier [list $net $estimate $distance [$nearest_inst getLocation] \
                        [format "nearest pin %s/%s %.0f um away" [$nearest_inst getName] [[$nearest getMTerm] getName] $distance] \
                        [$nearest_inst getName]]
                }
            }
            # A near tap within `target` ps of the mean wins; else the better of the two
            set pick ""
            if {[dict exists $found near] && abs([lindex [dict get $found near] 1] - $mean) <= $target} {
                set pick [dict get $found near]
            } else {
                foreach tier {near far} {
                    if {[dict exists $found $tier] && ($pick eq "" || abs([lindex [dict get $found $tier] 1] - $mean) < abs([lindex $pick 1] - $mean))} {
                        set pick [dict get $found $tier]
                    }
                }
            }
            if {$pick ne ""} {
                lassign $pick best best_arrival best_distance best_place feed best_pin_inst
            }
            if {$best eq "" || abs($best_arrival - $mean) > $limit} {
                puts [format "clock climb: %s stays %.1f ps after the mean, no clock net of its branch within %g um serves a buffer of its own" \
                    [$register getName] [expr {$arrival - $mean}] $far_reach]
                continue
            }
            # A register whose best tap is an earlier far tap's new buffer, or the same tapped pin,
            # shares that buffer
            set shared ""
            foreach tap $far_taps {
                lassign $tap tap_net tap_place tap_output tap_buffer
                lassign $tap_place tx ty
                lassign $best_place bx by
                if {$tap_net eq $best && ($best_pin_inst eq $tap_buffer || hypot($tx - $bx, $ty - $by) / $dbu <= 10.0)} {
                    set shared $tap_output
                    break
                }
            }
            if {$shared ne ""} {
                $iterm disconnect
                $iterm connect $shared
                lappend ::climb_registers $pin
                puts [format "clock climb: %s from %.1f to about %.1f ps after the mean, sharing %s" \
                    [$register getName] [expr {$arrival - $mean}] [expr {$best_arrival - $mean}] [$shared getName]]
                continue
            }
            if {$best_distance > $near_reach} {
                # A far tap: the strong buffer sits halfway
                lassign $best_place bx by
                set place [list [expr {($bx + $rx) / 2}] [expr {($by + $ry) / 2}]]
                set kind $far_master
            } else {
                set place [list $rx $ry]
                set kind $master
            }
            set chain [list $best]
        } elseif {$mean - $arrival > $target} {
            # Early: one or two buffers in front of the clock pin
            set count [expr {int(ceil(($mean - $target - $arrival) / $buffer_delay))}]
            set count [expr {max(1, min(2, $count))}]
            set best_arrival [expr {$arrival + $count * $buffer_delay}]
            set chain [lrepeat $count [$iterm getNet]]
            set feed "its own leaf"
            set place [list $rx $ry]
            set kind $master
        } else {
            continue
        }
        set source [lindex $chain 0]
        $iterm disconnect
        for {set i 0} {$i < [llength $chain]} {incr i} {
            incr serial
            set buffer [odb::dbInst_create $block $kind climb_buf_$serial]
            $buffer setLocation {*}$place
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block climb_net_$serial]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $output
            set source $output
        }
        $iterm connect $source
        if {$kind eq $far_master} {
            lappend far_taps [list [lindex $chain 0] $best_place $source [$buffer getName]]
        }
        lappend ::climb_registers $pin
        incr inserted [llength $chain]
        puts [format "clock climb: %s from %.1f to about %.1f ps after the mean, behind %d buffer(s) of its own fed from %s (%s)" \
            [$register getName] [expr {$arrival - $mean}] [expr {$best_arrival - $mean}] [llength $chain] \
            [[lindex $chain 0] getName] $feed]
    }
    puts "clock climb: $inserted buffers inserted for port registers"
    return [expr {$climbed + $moved + $inserted}]
}

# Drive strength of a buffer master from its name (BUFx12f_ASAP7_75t_L gives 12), 0 if none
proc buffer_drive {name} {
    if {[regexp {^BUFx(\d+)} $name -> drive]} {
        return $drive
    }
    return 0
}
