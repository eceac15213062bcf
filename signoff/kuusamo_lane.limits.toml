# Kuusamo-CE lane partition, limits of the specification
kind = "block"
kit = "asap7"

# planned size: twice the lane estimate of 24,000 cells
cells = 48000

# engine clock, 1.125 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.010, 0.027]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# lane signals and supplies stay on M1 to M5
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_256x32 = 2.0

# the lane's share of the 3% static drop
[limits]
ir_drop_pct = 0.5

# outline fixed at RTL freeze: 173.232 x 116.1 um, cells and macros at 56% of the core
[[goal]]
figure = "die_area_um2"
max = 20113.0
