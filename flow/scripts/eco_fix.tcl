# Fix ECO on the routed database
#
# As flow/scripts/eco.tcl (extraction, repair against it, legalizing only new and resized cells), and
# besides the nets of changed cells, the nets named in an earlier route's marker report
# (TOP_FIX_DRC) and the nets listed in TOP_FIX_NETS lose their wires and are routed again. Should the
# router stop on a pin without an access point (DRT-1231), the nets of that pin's cell lose their
# wires and the route runs again, up to five times, before the wider fallbacks of eco.tcl.

source $::env(FLOW_SCRIPTS)/open.tcl
if {!$::env(ECO_ENABLE)} {
    puts "eco: off (ECO_ENABLE = 0), the routed database passes on unchanged"
    write_db $::env(OUTPUT_DB)
    exit
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extra hold margin at the hardened lanes' clock pins (top only, second round)
# Flat timing of the top with the lanes' netlists and parasitics read two top-to-lane input paths at FF
# 6.3 and 3.2 ps short of hold, where the top's timing through the lane's views read +5.1 ps, a gap of
# 11.4 ps. A hold uncertainty on each lane's clock pin adds that margin to the lanes' input hold checks
# alone, which a margin on every endpoint (16 ps, 1,323 cells changed) did not.
if {[info exists ::env(LANE_HOLD_MARGIN)] && $::env(LANE_HOLD_MARGIN) > 0} {
    set lane_clock_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "cre_lane"} {
            lappend lane_clock_pins [get_pins [$inst getName]/clk_core]
        }
    }
    if {![llength $lane_clock_pins]} {
        error "eco: LANE_HOLD_MARGIN is set but the block holds no lane"
    }
    # An uncertainty set on a pin replaces the clock's own there, for setup as well as hold: with only
    # -hold given, the lanes' input setup checks lose the SDC's 35 ps. On top-ss-fix this round's timer
    # read +14.5 ps on the bus stage's paths into u_lane7 where the final stage read -20.5 ps, the
    # difference being that uncertainty. So the clock's setup uncertainty, read from the SDC, is set on
    # the same pins. (The second ECO round in eco.tcl sets the hold margin alone; this round follows it.)
    set sdc_stream [open $::env(SDC_FILE)]
    set sdc_text [read $sdc_stream]
    close $sdc_stream
    if {![regexp -line {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s} $sdc_text -> setup_uncertainty]} {
        error "eco: no setup uncertainty in $::env(SDC_FILE) to keep on the lanes' clock pins"
    }
    set_clock_uncertainty -setup $setup_uncertainty $lane_clock_pins
    set_clock_uncertainty -hold $::env(LANE_HOLD_MARGIN) $lane_clock_pins
    puts "eco: setup uncertainty of $setup_uncertainty ps and hold uncertainty of $::env(LANE_HOLD_MARGIN) ps on [llength $lane_clock_pins] lane clock pins"
}
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
file mkdir $::env(LEVEL_DIR)/reports
set prefix [file rootname $::env(OUTPUT_DB)]
if {![grt::have_routes]} {
    error "eco: the database carries no global route"
}

# Extract the routed wires in a session of its own and time against them at both corners
# (extraction in this session would drop the router's patches from the layout that is changed here)
set ::env(EXTRACT_SPEF) ${prefix}_before.spef
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit $::env(FLOW_SCRIPTS)/extract.tcl \
    >@ stdout 2>@ stderr
foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_before.spef
}
puts "eco: before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Record every cell and every net's pins
set before_cells [dict create]
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getPlacementStatus]]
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

# Repair
global_route -start_incremental

# Nets of an earlier route's markers and named open nets lose their wires
set fix_nets [dict create]
if {[info exists ::env(TOP_FIX_DRC)] && $::env(TOP_FIX_DRC) ne ""} {
    set stream [open $::env(TOP_FIX_DRC)]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.*)$} $source -> name]} {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && ![$net isSpecial]} {
                        dict set fix_nets $name $net
                    }
                }
            }
        }
    }
    close $stream
}
foreach name $::env(TOP_FIX_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco fix: no net $name in the database (TOP_FIX_NETS names nets of one layout)"
    }
    dict set fix_nets $name $net
}
puts "eco fix: [dict size $fix_nets] nets of markers and opens"

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS) \
    -max_passes $::env(ECO_MAX_PASSES)
# ECO_HOLD_CELLS are allowed for hold repair alone (see cts.tcl)
if {[info exists ::env(ECO_HOLD_CELLS)] && $::env(ECO_HOLD_CELLS) ne ""} {
    unset_dont_use [get_lib_cells $::env(ECO_HOLD_CELLS)]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
    -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)
if {[info exists ::env(ECO_HOLD_CELLS)] && $::env(ECO_HOLD_CELLS) ne ""} {
    set_dont_use [get_lib_cells $::env(ECO_HOLD_CELLS)]
}

# Legalize only new and resized cells
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
        lappend changed_cells $name
        continue
    }
    lassign [dict get $before_cells $name] master location status
    if {[[$inst getMaster] getName] ne $master} {
        lappend changed_cells $name
    } elseif {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed 0
dict for {name entry} $before_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco: [llength $changed_cells] cells new or resized, $removed removed, [llength $locked] held in place"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net of a new, resized or moved cell and every net whose pins changed
# A route of the nets around the changed cells too (1 um on lane-wp, 17,475 nets) ran as long as a route
# from scratch and did not converge, so the nets around them lose their wires only when the router
# stops with DRT-1231 (a pin without an access point), where an untouched net's old wires cover the
# access points of a new cell's pin.
set moved_cells [dict create]
foreach name $changed_cells {
    dict set moved_cells $name 1
}
dict for {name entry} $before_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lindex $entry 1]} {
        dict set moved_cells $name 1
    }
}
proc nets_near {names radius} {
    global block dbu
    set bin [expr {round(1.0 * $dbu)}]
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
    }
    set reach [expr {int(ceil($radius * $dbu / $bin))}]
    set nets [dict create]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set bx [expr {[$box xMin] / $bin}]
        set by [expr {[$box yMin] / $bin}]
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
            for {set dy -$reach} {$dy <= $reach} {incr dy} {
                set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
                if {![dict exists $bins $key]} {
                    continue
                }
                foreach neighbour [dict get $bins $key] {
                    foreach iterm [$neighbour getITerms] {
                        set net [$iterm getNet]
                        if {$net ne "NULL" && ![$net isSpecial]} {
                            dict set nets [$net getName] $net
                        }
                    }
                }
            }
        }
    }
    return $nets
}
proc unroute {nets} {
    set count 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
set touched [dict create]
dict for {name flag} $moved_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $before_nets [$net getName]] || [dict get $before_nets [$net getName]] ne [net_pins $net]} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $fix_nets {
    dict set touched $name $net
}
puts "eco: [dict size $touched] nets to route again, [unroute $touched] of them had wires"
global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/reports/$::env(STAGE)_congestion.rpt
if {[dict size $touched] == 0} {
    puts "eco: nothing changed, the routed database passes on"
    write_db $::env(OUTPUT_DB)
    exit
}

# Route the changed nets
# Should the router find a pin without access, the nets within ECO_REROUTE_RADIUS of every changed cell
# lose their wires and the route runs again; after that, every net.
proc eco_route {} {
    detailed_route -verbose 1 -output_drc $::env(LEVEL_DIR)/reports/$::env(STAGE)_drc.rpt
}
proc pin_without_access {} {
    set stream [open $::env(LOG)]
    set text [read $stream]
    close $stream
    set found ""
    foreach {all pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set found $pin
    }
    return [string map {\\ {}} $found]
}
set attempts 0
set seen [dict create]
while {[set failed [catch eco_route message]] && $attempts < 5} {
    set pin [pin_without_access]
    if {$pin eq "" || [dict exists $seen $pin]} {
        break
    }
    dict set seen $pin 1
    regsub {/[^/]+$} $pin {} inst_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        break
    }
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
    puts "eco fix: $pin has no access point; [unroute $nets] nets of [$inst getName] lose their wires"
    incr attempts
}
if {$failed} {
    puts "eco: detailed route stopped ($message); routing the nets within $::env(ECO_REROUTE_RADIUS) um again"
    puts "eco: [unroute [nets_near [dict keys $moved_cells] $::env(ECO_REROUTE_RADIUS)]] more nets lose their wires"
    if {[catch eco_route message]} {
        puts "eco: detailed route stopped again ($message); routing every net again from its guides"
        set all [dict create]
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                dict set all [$net getName] $net
            }
        }
        puts "eco: [unroute $all] nets lose their wires"
        eco_route
    }
}
set round 0
while {[check_antennas] && $round < $::env(DRT_ANTENNA_ROUNDS)} {
    repair_antennas
    eco_route
    incr round
}
check_antennas

global_connect
write_db $::env(OUTPUT_DB)

# Time the result on its own extraction, after the layout is written
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${prefix}_after.spef
foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_after.spef
}
puts "eco: after the repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_design_area
