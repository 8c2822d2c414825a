# ECO top from the base top's final layout

set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_TCL)
set prefix [file rootname $::env(OUTPUT_DB)]

# Read both corners with the ECO lane's timing views
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# Read the technology, the cells and the ECO lane's abstract
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}

# Compare the ECO lane's abstract with the lane in the base top's database
# The top keeps the base's wires, so a lane pin that moved or an outline that changed would leave
# them open or shorted. Size and pins must match. A changed obstruction is only reported, since the
# routing check of sign-off judges the top's wires against it.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_TOP_DB)
set base_lane [$base_db findMaster cre_lane]
set eco_lane [[ord::get_db] findMaster cre_lane]
if {$base_lane eq "NULL" || $eco_lane eq "NULL"} {
    error "eco top: no cre_lane master in the base top or in the ECO lane's abstract"
}

# List each pin's direction, use and shapes
proc pin_shapes {master} {
    set pins [dict create]
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
    }
    return $pins
}

# List the obstruction shapes
proc obstruction_shapes {master} {
    set shapes {}
    foreach box [$master getObstructions] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

# Compare size and pins, then the obstructions
set mismatches 0
set base_size [list [$base_lane getWidth] [$base_lane getHeight]]
set eco_size [list [$eco_lane getWidth] [$eco_lane getHeight]]
if {$base_size ne $eco_size} {
    puts "eco top: lane size $eco_size differs from the base's $base_size (dbu)"
    incr mismatches
}
set base_pins [pin_shapes $base_lane]
set eco_pins [pin_shapes $eco_lane]
foreach name [lsort [dict keys $base_pins]] {
    if {![dict exists $eco_pins $name]} {
        puts "eco top: lane pin $name is missing from the ECO lane"
        incr mismatches
    } elseif {[dict get $base_pins $name] ne [dict get $eco_pins $name]} {
        puts "eco top: lane pin $name differs: [dict get $eco_pins $name] against [dict get $base_pins $name]"
        incr mismatches
    }
}
foreach name [lsort [dict keys $eco_pins]] {
    if {![dict exists $base_pins $name]} {
        puts "eco top: lane pin $name is new in the ECO lane"
        incr mismatches
    }
}
puts "eco top: lane abstract [expr {$mismatches ? "differs" : "matches"}] in size and [dict size $eco_pins] pins"
if {$mismatches} {
    error "eco top: the ECO lane's abstract does not fit the base top's layout ($mismatches differences)"
}
set base_obstructions [obstruction_shapes $base_lane]
set eco_obstructions [obstruction_shapes $eco_lane]
if {$base_obstructions ne $eco_obstructions} {
    puts "eco top: note: lane obstructions differ, ECO [lindex $eco_obstructions 0] against base [lindex $base_obstructions 0]"
}

# Count the base top's objects for the comparison after the read
set base_block [[$base_db getChip] getBlock]
set base_counts [list [llength [$base_block getInsts]] [llength [$base_block getNets]] [llength [$base_block getBTerms]]]
odb::dbDatabase_destroy $base_db

# Read the base top's final layout
read_def $::env(INPUT_DB)
set block [ord::get_db_block]
set counts [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]
puts "eco top: [lindex $counts 0] instances, [lindex $counts 1] nets, [lindex $counts 2] ports from [file tail $::env(INPUT_DB)]"
if {$counts ne $base_counts} {
    error "eco top: the base top's DEF gives $counts instances, nets and ports, its database $base_counts"
}

# Write the layout and netlists
write_db $::env(OUTPUT_DB)
write_def $prefix.def
write_verilog $prefix.v
write_verilog -include_pwr_gnd $prefix.pwr.v

# Extract
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $prefix.spef
foreach corner {slow fast} {
    read_spef -corner $corner $prefix.spef
}

# Report against the ECO lane's views
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Write the constraints as read
write_sdc -no_timestamp $prefix.sdc
