# Lane constraints

# SIGNOFF_MODE selects func or shift. Without it the flow's own mode applies: the func period with
# scan_en left free, so that repair sees the shift paths as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "cre_lane.sdc: unknown mode $mode"
}

# Clock clk_core
set period 1111
if {$mode eq "shift"} {
    set period 10000
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Hold scan_en at 0 in func, so that func times only the functional paths. In shift, hold the scan
# flops' SE pins at 1 instead of the port: scan_en is also the test enable of every clock gate, and a
# constant there stops the clock at the gate, so the gated registers would be unclocked and the chain
# links at them untimed. The gates' clock arcs stay live and scan_en is timed to their test pins.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # A netlist before scan insertion has no scan flops, so shift holds nothing there.
    set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
    if {[llength $scan_flops]} {
        set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "name == SE"]
    }
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist for the typical corner only, so their own delays get twice the derate.
foreach sram {fakeram7_64x256 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# Clock the SRAMs 40 ps ahead of the registers, because their 50 ps input hold would otherwise need a
# hold buffer on about 800 SRAM inputs. The tree hangs the SRAM clock pins above the register leaves to
# give this offset, so the latency is only stated while the clock is still ideal.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input && name =~ *clk"]
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_clock_latency -40 $sram_clock_pins
}

# Lane ports
# Every lane port is registered inside the lane, so the top is given 60% of the cycle on its side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set port_budget [expr {0.6 * $period}]
set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_budget $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Give scan_en the shift period for setup in the flow's mode, because it only switches between shift
# and capture. Its hold check and every shift path stay at the func period.
if {$mode eq "flow"} {
    set_multicycle_path -setup 9 -from [get_ports scan_en]
    set_multicycle_path -hold 8 -from [get_ports scan_en]
}
