# Top constraints that stop the clock at the entry of lane 3, so that lane 3's port registers get no
# clock arrival

source flow/sdc/cre_top.sdc
set lane_clock_pins [get_pins -of_objects [get_nets u_lane3/clk_core] -filter "direction == input"]
if {![llength $lane_clock_pins]} {
    error "clock_stopped.sdc: no pin on u_lane3/clk_core"
}
set_case_analysis 0 $lane_clock_pins
