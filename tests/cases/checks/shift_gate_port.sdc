# Shift constraints of the clock-gate case with scan_en held at the port, so the gate stops the clock

source tests/cases/checks/shift_gate.sdc
set_case_analysis 1 [get_ports scan_en]
