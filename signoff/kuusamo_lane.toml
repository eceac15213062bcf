include = "signoff/kuusamo_lane.limits.toml"
design = "designs/kuusamo_lane.json"

[files]
synth = "build/orfs/results/asap7/kuusamo_lane/base/1_2_yosys.v"
odb = "build/orfs/results/asap7/kuusamo_lane/base/6_final.odb"
gds = "build/orfs/results/asap7/kuusamo_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kuusamo_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kuusamo_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset bypass or test multiplexer, so test_mode is a port of the scan interface that the lane does not read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# Port budgets of the lane, from the plan's table of lane SDC values

[[timing.port]]
name = ["rst_n", "job_valid", "job_data*", "rreq_ready", "wrsp_*"]
input_ns = [0.015, 0.300]

[[timing.port]]
name = ["rret_*"]
input_ns = [0.037, 0.400]

[[timing.port]]
name = ["wreq_grant", "wreq_grant_meta"]
input_ns = [-0.013, 0.300]

[[timing.port]]
name = ["ring_in_valid", "ring_in_token", "ring_in_data*", "ring_out_credit"]
input_ns = [-0.013, 0.280]

[[timing.port]]
name = ["scan_in*"]
input_ns = [-0.013, 0.430]

[[timing.port]]
name = ["job_ready", "rreq_valid", "rreq_addr*", "wreq_request_meta", "wreq_request_data", "sts_*"]
output_ns = [-0.022, 0.350]

[[timing.port]]
name = ["wreq_valid", "wreq_addr*", "wreq_data*", "wreq_strobe*"]
output_ns = [-0.040, 0.300]

[[timing.port]]
name = ["ring_out_valid", "ring_out_token", "ring_out_data*", "ring_in_credit"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["scan_out*"]
output_ns = [-0.040, 0.400]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
