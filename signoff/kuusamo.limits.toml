# Kuusamo-CE top level, limits of the specification
kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice its estimate of 14,000 cells
cells = 28000

# engine clock, 1.125 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.010, 0.027]

# fabric clock, 500 MHz, asynchronous to the engine
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.027]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# AXI read and write ports
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

# descriptor input and completion
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# AHB-Lite registers and the fabric reset, of the 2 ns fabric period
[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# every other engine port, at the AXI budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]

# tester side of scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# top signals to M7, supplies on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the top's share of the 3% static drop
[limits]
ir_drop_pct = 2.5

# matched copies at 64 bytes a cycle each way
[[goal]]
figure = "bench_matched_bytes_per_cycle"
min = 60.0

# six lanes, each turning a mismatched tile around in about 520 cycles (576 at most)
[[goal]]
figure = "bench_mismatched_cycles_per_tile"
max = 96.0

# outline fixed at RTL freeze: 624.672 x 312.39 um, from the lane at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 195142.0
