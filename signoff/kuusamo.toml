include = ["signoff/kuusamo.limits.toml", "signoff/kuusamo.bumps.toml"]
design = "design.json"
patience = 4

[vars]
lane_views = "build/orfs/results/asap7/kuusamo_lane/base"
top_layout = "build/orfs/results/asap7/kuusamo/signoff_eco"

[files]
synth = "build/orfs/results/asap7/kuusamo/base/1_2_yosys.v"
odb = "$top_layout/6_final.odb"
gds = "$top_layout/6_final.gds"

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

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every AXI access is a whole 64-byte line, so the address's low six bits are 0"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the registers are 32-bit words, and only htrans[1] tells a transfer (NONSEQ or SEQ) from IDLE or BUSY"

# Crossings between the engine clock and the fabric clock

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.pause", "u_ahb_regs.request", "u_event_sync.busy_held", "u_event_sync.gray", "u_table.acknowledge"]
reason = "two-register synchronizers: the pause level and the table request into clk, the busy level, the Gray-coded event count and the table acknowledge into hclk"

[[crossing]]
scheme = "reset"
from = ["u_event_sync.in_reset"]
reason = "the engine's reset state reaches the fabric side only through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.request_data", "u_ahb_regs.request_address", "u_ahb_regs.request_write"]
reason = "the table request's payload is held in hclk registers until the acknowledge returns, and clk takes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_table.response_error", "u_table.response_data"]
reason = "the table response is held in clk registers until the next request, and hclk takes it only after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
