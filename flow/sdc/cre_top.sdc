# Block top constraints

# SIGNOFF_MODE selects func or shift. Without it the flow's own mode applies: the func period with
# scan_en left free, so that repair sees the shift paths as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "cre_top.sdc: unknown mode $mode"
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
set_load 10 [get_ports res_*]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set south_budget [expr {0.5 * $period}]
set south_inputs [get_ports {rst_core_n scan_en scan_in[*]}]
set south_outputs [get_ports {scan_out[*]}]
if {$mode eq "shift"} {
    set south_inputs [all_inputs -no_clocks]
    set south_outputs [all_outputs]
}

# Candidate interface, west edge
if {$mode ne "shift"} {
    set west_inputs [get_ports {cand_valid cand_data[*]}]
    set_input_delay {*}$outside -max 450 $west_inputs
    set_input_delay {*}$outside -min 0 $west_inputs
    set_output_delay {*}$outside -max 450 [get_ports cand_ready]
    set_output_delay {*}$outside -min 0 [get_ports cand_ready]
}

# Result interface, east edge
if {$mode ne "shift"} {
    set_input_delay {*}$outside -max 500 [get_ports res_ready]
    set_input_delay {*}$outside -min 0 [get_ports res_ready]
    set east_outputs [get_ports {res_valid res_data[*]}]
    set_output_delay {*}$outside -max 500 $east_outputs
    set_output_delay {*}$outside -min 0 $east_outputs
}

# Reset and scan, south edge
set_input_delay {*}$outside -max $south_budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $south_budget $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Give scan_en the shift period for setup in the flow's mode, because it only switches between shift
# and capture. Its hold check and every shift path stay at the func period.
if {$mode eq "flow"} {
    set_multicycle_path -setup 9 -from [get_ports scan_en]
    set_multicycle_path -hold 8 -from [get_ports scan_en]
}
