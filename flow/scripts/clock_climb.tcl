# Late clock branches on the routed top
#
# Uses clock_root from flow/scripts/clock_balance.tcl.

# Registers that take a data input port or drive an output port, as sign-off's port skew counts them
proc port_register_clock_pins {} {
    # The scan ports are left out: their stage flops are clocked apart (see the top's sign-off
    # configuration, [[timing.offset]]).
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ne "clk_core" && ![string match scan_* [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set cells [dict create]
    foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] \
                     [get_fanin -to $outputs -flat -startpoints_only]] {
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
            continue
        }
        dict set cells [get_full_name $cell] $cell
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
    # `target` ps of the mean; of those, the one nearest the mean.
    # A leaf's arrival at the register is taken as its driver's output arrival plus 0.25 ps a um of
    # distance (about what the extracted leaf wires of the top show at the slow corner).
    set reach 80.0
    set per_um 0.25
    set fanout 24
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
    set moved 0
    foreach pin [port_register_clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival - $mean <= $target} {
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
            puts [format "clock climb: %s stays %.1f ps after the mean, no earlier leaf within %g um" \
                [$register getName] [expr {$arrival - $mean}] $reach]
            continue
        }
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts [format "clock climb: %s from %.1f to about %.1f ps after the mean, on %s" \
            [$register getName] [expr {$arrival - $mean}] [expr {$best_arrival - $mean}] [$best getName]]
    }
    puts "clock climb: $moved port registers moved to an earlier leaf"
    return [expr {$climbed + $moved}]
}
