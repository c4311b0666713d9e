include = "signoff/norm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/norm_top/1_synth.v"
odb = "build/norm_top/6_final.odb"
gds = "build/norm_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/norm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/norm_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "norm_lane"
lef = "build/norm_lane/norm_lane.lef"
gds = "build/norm_lane/6_final.gds"
lib = { slow = "build/norm_lane/norm_lane_SS.lib", typical = "build/norm_lane/norm_lane_TT.lib", fast = "build/norm_lane/norm_lane_FF.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after global placement"
