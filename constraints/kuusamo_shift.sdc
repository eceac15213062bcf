# Top constraints, scan shift mode

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# Hold scan shift on, so that every chain is timed from scan input to scan input
set_case_analysis 1 [get_ports scan_en]

# Hold test mode on as the tester does through every test mode, which bypasses the
# reset synchronizer
set_case_analysis 1 [get_ports test_mode]

source constraints/kuusamo.sdc

# Tester side of scan shift, on the clock of each port's domain
set engine_side_inputs [concat $axi_inputs $descriptor_inputs $engine_inputs]
set engine_side_outputs [concat $axi_outputs $descriptor_outputs $engine_outputs]
set_input_delay {*}$engine -max 3000 $engine_side_inputs
set_input_delay {*}$engine -min 0 $engine_side_inputs
set_output_delay {*}$engine -max 3000 $engine_side_outputs
set_output_delay {*}$engine -min 0 $engine_side_outputs
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs
set_input_delay {*}$engine -max 3000 $test_controls
set_input_delay {*}$engine -min 0 $test_controls
set_input_delay {*}$fabric -max 3000 -add_delay $test_controls
set_input_delay {*}$fabric -min 0 -add_delay $test_controls
