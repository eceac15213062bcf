# Top constraints for the flow

source constraints/kuusamo_func.sdc

# Free the scan enable and test mode again, because the flow neither buffers a net under
# case analysis nor repairs hold on the shift paths while scan_en is held
unset_case_analysis [get_ports {scan_en test_mode}]

# Time them from clk alone and give them the shift period for setup, since they change
# only in the test modes, where both clocks run at 10 ns. Their trees span the die.
unset_input_delay -clock hclk $test_controls
set_multicycle_path -setup 11 -from $test_controls
set_multicycle_path -hold 10 -from $test_controls

# The crossing bound would hold them to one clk period into the hclk registers: give
# those paths the same shift period
set_max_delay -ignore_clock_latency -from $test_controls -to [get_clocks hclk] [expr {11 * $crossing}]
