include = ["signoff/cre_top.limits.toml", "signoff/cre_top.power.toml"]
design = "designs/cre_top_eco.json"
name = "cre_top_eco"

# the base top that the ECO revision keeps, and the ECO lane
[vars]
base = "build/cre_top"
eco_lane = "build/eco/cre_lane"

# the top's own logic is the base's, whose synthesis read the same top modules as the patched sources
[files]
synth = "$base/1_synth.v"
odb = "build/eco/cre_top/6_final.odb"
gds = "build/eco/cre_top/6_final.gds"

# everything of the top is frozen; only the lanes' contents change
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the abort ECO changes the lane alone, so the ECO top is the base top's layout with the ECO lane's views"

# the ECO lane, from its own level's run
[[macro]]
name = "cre_lane"
lef = "$eco_lane/views/cre_lane.lef"
gds = "$eco_lane/6_final.gds"
lib = { slow = "$eco_lane/views/cre_lane_slow.lib", typical = "$eco_lane/views/cre_lane_typical.lib", fast = "$eco_lane/views/cre_lane_fast.lib" }
report = "build/signoff/cre_lane_eco/report.json"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/sdc/cre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/cre_top.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement; each lane scan input is fed by a scan stage flop at the south pins that the RTL lacks, so the lane scan inputs are held in the functional comparison"
