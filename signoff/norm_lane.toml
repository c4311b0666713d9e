include = "signoff/norm_lane.limits.toml"
design = "designs/norm_lane.json"

[files]
synth = "build/norm_lane/1_synth.v"
odb = "build/norm_lane/6_final.odb"
gds = "build/norm_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/norm_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/norm_lane.shift.sdc"]

# partition ports face registers of the top beside the lane: 40% of the
# period outside for inputs, 50% inside for outputs
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchronizer or other test-mode logic of its own; the port keeps the partition's test interface that of the plan, and its clock gates take their test enable from scan_en"
