# Abort ECO on the routed lane

source $::env(FLOW_SCRIPTS)/open.tcl
source $::env(FLOW_SCRIPTS)/eco_nets.tcl
set db [ord::get_db]
set prefix [file rootname $::env(OUTPUT_DB)]
file mkdir $::env(LEVEL_DIR)/reports
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
if {![grt::have_routes]} {
    error "eco abort: the database carries no global route"
}

# Find the changed logic
# The search writes its own log; its summary joins this stage's.
write_verilog ${prefix}_base.v
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set cones_log $::env(LEVEL_DIR)/logs/$::env(STAGE)_cones.log
set failed [catch {exec $python $::env(FLOW_SCRIPTS)/eco_cones.py --base ${prefix}_base.v --eco $::env(ECO_SYNTH) \
    --design $::env(DESIGN_NAME) --out ${prefix}_patch.txt >& $cones_log}]
set source [open $cones_log]
foreach line [split [read $source] "\n"] {
    if {$line ne "" && ![string match "eco cones: changed:*" $line]} {
        puts $line
    }
}
close $source
if {$failed} {
    error "eco abort: no patch (see $cones_log)"
}

# Record every cell and every net's pins
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# Apply the patch
# The netlist that the patch was made from writes bus bits without the escapes that the database
# keeps in its names, so a name is looked up as written and then with its brackets escaped.
proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}
proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [escaped $name]]
    }
    if {$inst eq "NULL"} {
        error "eco abort: the patch names an unknown cell $name"
    }
    return $inst
}
proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [escaped $name]]
    }
    if {$net eq "NULL"} {
        error "eco abort: the patch names an unknown net $name"
    }
    return $net
}
set new_cells {}
set new_flops [dict create]
set source [open ${prefix}_patch.txt]
foreach line [split [read $source] "\n"] {
    if {$line eq ""} {
        continue
    }
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        cell {
            set inst [odb::dbInst_create $block [$db findMaster [lindex $fields 2]] [lindex $fields 1]]
            lappend new_cells $inst
        }
        flop {
            # Take the scan twin at once, as the flow's scan swap does
            if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [lindex $fields 2] -> edge drive vt]} {
                error "eco abort: no scan twin for [lindex $fields 2]"
            }
            set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] \
                [escaped [lindex $fields 1]]]
            lappend new_cells $inst
            set gate [lindex $fields 3]
            if {$gate ne "-"} {
                set gate [[find_inst $gate] getName]
            }
            dict set new_flops [$inst getName] $gate
        }
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        connect {
            set iterm [[find_inst [lindex $fields 1]] findITerm [lindex $fields 2]]
            if {$iterm eq "NULL"} {
                error "eco abort: no pin [lindex $fields 2] on [lindex $fields 1]"
            }
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect [find_net [lindex $fields 3]]
        }
        port {
            set bterm [$block findBTerm [lindex $fields 1]]
            $bterm disconnect
            $bterm connect [find_net [lindex $fields 2]]
        }
        default {
            error "eco abort: unparsed patch line: $line"
        }
    }
}
close $source
puts "eco abort: [llength $new_cells] cells added, [dict size $new_flops] of them scan flops"

# Place the new cells at the mean of the cells that they connect to
# Clock, scan-enable and other nets of many pins do not pull.
set position [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set position [$inst getName] [$inst getLocation]
    }
}
for {set sweep 0} {$sweep < 20} {incr sweep} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} {
                continue
            }
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {$name ne [$inst getName] && [dict exists $position $name]} {
                    lassign [dict get $position $name] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
            }
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# Seat the cells left over at the mean of every placed cell they connect to
# A copied cone can hold cells whose nets are all of many pins (a tie or an enable), which the sweeps
# above skip.
foreach inst $new_cells {
    if {[dict exists $position [$inst getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {$name ne [$inst getName] && [dict exists $position $name]} {
                lassign [dict get $position $name] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count} {
        dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        puts "eco abort: [$inst getName] seated by its nets of many pins"
    }
}
foreach inst $new_cells {
    if {![dict exists $position [$inst getName]]} {
        error "eco abort: [$inst getName] connects to no placed cell"
    }
    $inst setLocation {*}[dict get $position [$inst getName]]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The padding holds for the new cells' legalization only: repair and the tree stage placed many of the
# base's cells without it, which check_placement would then report.
set_placement_padding -global -left $::env(DETAIL_PAD) -right $::env(DETAIL_PAD)
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Hang each new flop on the nearest clock leaf of its own clock gate
# A leaf is a net that drives scan flops' clock pins; its gate is found through the tree's buffers.
proc clock_source {net} {
    for {set step 0} {$step < 64} {incr step} {
        if {[llength [$net getBTerms]]} {
            return -
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $new_flops [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] [list [clock_source $net] $net]
    }
}
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
dict for {name gate} $new_flops {
    set flop [$block findInst $name]
    set best ""
    dict for {leaf entry} $leaves {
        lassign $entry source net
        if {$source ne $gate} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set span [distance $flop [$iterm getInst]]
                if {$best eq "" || $span < [lindex $best 0]} {
                    set best [list $span $net]
                }
            }
        }
    }
    if {$best eq ""} {
        error "eco abort: no clock leaf under [expr {$gate eq "-" ? "the clock port" : $gate}] for $name"
    }
    [$flop findITerm CLK] connect [lindex $best 1]
    puts "eco abort: $name clocked from [[lindex $best 1] getName], [format %.1f [expr {[lindex $best 0] / double($dbu)}]] um from its driver"
}

# Insert each new flop into the nearest scan chain, ahead of the nearest scan flop
dict for {name gate} $new_flops {
    set flop [$block findInst $name]
    set nearest ""
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $new_flops [$inst getName]]} {
            continue
        }
        set span [distance $flop $inst]
        if {$nearest eq "" || $span < [lindex $nearest 0]} {
            set nearest [list $span $inst]
        }
    }
    set next [lindex $nearest 1]
    set scan_in [[$next findITerm SI] getNet]
    [$flop findITerm SI] connect $scan_in
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    puts "eco abort: $name joins the chain ahead of [$next getName]"
}
global_connect

# Count what moved
set moved 0
set removed 0
dict for {name entry} $before_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[$inst getLocation] ne [lindex $entry 0]} {
        incr moved
    }
}
puts "eco abort: [llength $new_cells] cells added, $moved moved, $removed removed"

# Take the wires off every net whose pins changed, and off the nets of the cells around the new ones
# An ECO route on a routed block can stop with DRT-1231 (a pin without an access point) on an
# untouched net beside a new cell, whose old wires cover the pin's access points.
set touched [nets_near $new_cells $::env(ECO_ABORT_RADIUS)]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $before_nets [$net getName]] || [dict get $before_nets [$net getName]] ne [net_pins $net]} {
        dict set touched [$net getName] $net
    }
}
puts "eco abort: [dict size $touched] nets to route again, [unroute $touched] of them had wires"
global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/reports/$::env(STAGE)_congestion.rpt

# Write the new cells for the route stage
set list [open ${prefix}_cells.txt w]
foreach inst $new_cells {
    puts $list [$inst getName]
}
close $list
global_connect
write_db $::env(OUTPUT_DB)
