# Top constraints for the flow

source constraints/kuusamo_func.sdc

# Free the scan enable and test mode again, because the flow neither buffers a net under
# case analysis nor repairs hold on the shift paths while scan_en is held
unset_case_analysis [get_ports {scan_en test_mode}]

# Give them the shift period for setup, since they change only in the test modes, where
# both clocks run at 10 ns. Their trees span the die. This is a maximum delay and not a
# multicycle path: each keeps an input delay on clk and on hclk (once the tree is built
# those count from a register pin, which OpenSTA can neither unset nor replace), and
# the crossing bound, as a maximum delay, would take precedence over a multicycle path
# and hold the copy on hclk to one clk period. Hold stays on the edge of the launch.
set_max_delay -ignore_clock_latency -from $test_controls [expr {11 * $crossing}]

# Cap the fanout for the flow's repair, which then splits wide selects into trees
set_max_fanout 24 [current_design]
