include = ["signoff/kuusamo.limits.toml", "signoff/kuusamo.bumps.toml"]
design = "design.json"
patience = 4

[vars]
lane_views = "build/orfs/results/asap7/kuusamo_lane/base"

[files]
synth = "build/orfs/results/asap7/kuusamo/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/kuusamo/base/6_final.odb"
gds = "build/orfs/results/asap7/kuusamo/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kuusamo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kuusamo_shift.sdc"]

[[macro]]
name = "kuusamo_lane"
lef = "$lane_views/kuusamo_lane.lef"
gds = "$lane_views/6_final.gds"
lib = { slow = "$lane_views/kuusamo_lane_slow.lib", typical = "$lane_views/kuusamo_lane_typical.lib", fast = "$lane_views/kuusamo_lane_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
