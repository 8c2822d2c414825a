include = "signoff/cre_lane.limits.toml"
design = "designs/cre_lane_eco.json"
name = "cre_lane_eco"

# the routed lane that the ECO starts from
[vars]
base = "build/cre_lane"

[files]
synth = "build/eco/cre_lane/1_synth.v"
odb = "build/eco/cre_lane/6_final.odb"
gds = "build/eco/cre_lane/6_final.gds"

# the macros are start cells under placement; the power grid has no kind of its own here, and
# scripts/check_eco_cells.tcl compares its shapes with the base lane's
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_result.entry_marked*", "u_result.word_pointer*", "u_result.head_partial*", "u_port.latest_slice_*", "u_port.half_frame*", "u_port.half_coding*"]
reason = "the abort ECO adds logic and 32 scan flops on the routed lane (four record marks, the word pointer, head_partial, the latest slice parameters and each buffer half's copy of them), and the flops join existing clock leaves"

# the ECO's budget in each lane
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/cre_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cre_lane.sdc"]

# lane port budgets as in the base revision's configuration
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement, and the ECO's flops join the chains on the routed lane"
