# Global route and repair

source $::env(FLOW_SCRIPTS)/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
file mkdir $::env(LEVEL_DIR)/reports

# Route
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
}
pin_access
global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $::env(LEVEL_DIR)/reports/$::env(STAGE)_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew and capacitance on the routed estimate
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/reports/$::env(STAGE)_design.rpt

# Repair hold, then setup
estimate_parasitics -global_routing
# REPAIR_HOLD_CELLS are allowed for hold repair alone (see cts.tcl)
if {[info exists ::env(REPAIR_HOLD_CELLS)] && $::env(REPAIR_HOLD_CELLS) ne ""} {
    unset_dont_use [get_lib_cells $::env(REPAIR_HOLD_CELLS)]
}
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin 0
if {[info exists ::env(REPAIR_HOLD_CELLS)] && $::env(REPAIR_HOLD_CELLS) ne ""} {
    set_dont_use [get_lib_cells $::env(REPAIR_HOLD_CELLS)]
}
if {$::env(GRT_REPAIR_SETUP)} {
    repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -repair_tns $::env(GRT_REPAIR_TNS)
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(LEVEL_DIR)/reports/$::env(STAGE)_timing.rpt

# Repair antennas
repair_antennas
check_antennas
check_placement -verbose

# Report
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

global_connect
write_db $::env(OUTPUT_DB)
