# Top constraints shared by both modes

set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# Derate on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load at the die edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Crossings between clk and hclk
set crossing [get_property [get_clocks clk] period]

# Every path from clk to hclk passes a synchronizer or the table handshake, whose payload
# is stable while its request crosses. Bound it to one clk period for the bits of a bus.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $crossing

# The two clocks are asynchronous, so a hold check from clk to hclk has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Every path from hclk to clk passes a synchronizer or the table handshake. Bound it to
# one clk period for the bits of a bus.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $crossing

# The two clocks are asynchronous, so a hold check from hclk to clk has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set engine [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Scan chains: the last one runs on hclk, the others on clk
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set engine_scan_in {}
set engine_scan_out {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend engine_scan_in "scan_in\[$chain\]"
  lappend engine_scan_out "scan_out\[$chain\]"
}

# Ports of each domain
set fabric_inputs [get_ports [list ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn "scan_in\[$last_chain\]"]]
set fabric_outputs [get_ports [list ahb_hrdata* ahb_hreadyout ahb_hresp "scan_out\[$last_chain\]"]]
set axi_inputs [get_ports {axi_arready axi_rdata* axi_rresp* axi_rvalid axi_awready axi_wready axi_bresp* axi_bvalid}]
set axi_outputs [get_ports {axi_araddr* axi_arvalid axi_rready axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready}]
set descriptor_inputs [get_ports {desc_valid desc_data*}]
set descriptor_outputs [get_ports {desc_ready desc_done desc_done_tag*}]
set engine_inputs [get_ports [concat rst_n $engine_scan_in]]
set engine_outputs [get_ports $engine_scan_out]
set test_controls [get_ports {scan_en test_mode}]
