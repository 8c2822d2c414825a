# Shift constraints of the clock-gate case

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Hold the scan flops' SE pins at 1 and leave the clock gate's test enable to scan_en, as the block's
# own constraints do in shift
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]

# Ports
set inputs [get_ports {scan_en scan_in enable data}]
set_input_delay -clock clk_core -max 5000 $inputs
set_input_delay -clock clk_core -min 100 $inputs
set_output_delay -clock clk_core -max 5000 [get_ports scan_out]
set_output_delay -clock clk_core -min 0 [get_ports scan_out]
