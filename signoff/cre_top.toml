include = ["signoff/cre_top.limits.toml", "signoff/cre_top.power.toml"]
design = "designs/cre_top.json"

# The lane's timing views: those of the routed lane; CI's early run names the placed lane's
[vars]
lane_views = "build/cre_top/lane_final"

[files]
synth = "build/cre_top/1_synth.v"
odb = "build/cre_top/6_final.odb"
gds = "build/cre_top/6_final.gds"

# The lane: the LEF that the top's layout was made with, written from the routed lane's database as
# the timing views are (flow/top.mk)
[[macro]]
name = "cre_lane"
lef = "build/cre_top/lane/cre_lane.lef"
gds = "build/cre_lane/6_final.gds"
lib = { slow = "$lane_views/cre_lane_slow.lib", typical = "$lane_views/cre_lane_typical.lib", fast = "$lane_views/cre_lane_fast.lib" }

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
