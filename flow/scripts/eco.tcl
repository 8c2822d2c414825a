# Timing ECO on the routed database
#
# Extracts the routed wires, repairs slew, capacitance, setup and hold against the extracted
# parasitics, legalizes only the new and resized cells, and routes again only the nets whose pins
# changed or moved. Every other cell keeps its place and every other net its wires.

source $::env(FLOW_SCRIPTS)/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
file mkdir $::env(LEVEL_DIR)/reports
set prefix [file rootname $::env(OUTPUT_DB)]
if {![grt::have_routes]} {
    error "eco: the database carries no global route"
}

# Extract the routed wires and time against them at both corners
proc eco_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $name
    foreach corner {slow fast} {
        read_spef -corner $corner $name
    }
}
eco_extract ${prefix}_before.spef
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
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS) \
    -max_passes $::env(ECO_MAX_PASSES)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 \
    -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)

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

# Take the wires off every net whose pins changed or whose cells moved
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
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set touched [expr {![dict exists $before_nets [$net getName]]
        || [dict get $before_nets [$net getName]] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved_cells [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/reports/$::env(STAGE)_congestion.rpt

# Route the changed nets
detailed_route -verbose 1 -output_drc $::env(LEVEL_DIR)/reports/$::env(STAGE)_drc.rpt
set round 0
while {[check_antennas] && $round < $::env(DRT_ANTENNA_ROUNDS)} {
    repair_antennas
    detailed_route -verbose 1 -output_drc $::env(LEVEL_DIR)/reports/$::env(STAGE)_drc.rpt
    incr round
}
check_antennas

# Time the result on its own extraction
eco_extract ${prefix}_after.spef
puts "eco: after the repair"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_design_area

global_connect
write_db $::env(OUTPUT_DB)
