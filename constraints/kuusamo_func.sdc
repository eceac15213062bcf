# Top constraints, functional mode

create_clock -name clk -period 888.89 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]

# Hold scan shift off, so that every register captures its functional D input
set_case_analysis 0 [get_ports scan_en]

# Hold test mode off, so that the reset synchronizer is not bypassed
set_case_analysis 0 [get_ports test_mode]

source constraints/kuusamo.sdc

# AXI read and write
set_input_delay {*}$engine -max 490 $axi_inputs
set_input_delay {*}$engine -min 0 $axi_inputs
set_output_delay {*}$engine -max 490 $axi_outputs
set_output_delay {*}$engine -min 0 $axi_outputs

# Descriptor and completion
set_input_delay {*}$engine -max 355 $descriptor_inputs
set_input_delay {*}$engine -min 0 $descriptor_inputs
set_output_delay {*}$engine -max 355 $descriptor_outputs
set_output_delay {*}$engine -min 0 $descriptor_outputs

# AHB-Lite and the fabric reset, of the 2 ns fabric period
set_input_delay {*}$fabric -max 900 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 900 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Engine reset and scan chains at the AXI budget
set_input_delay {*}$engine -max 490 $engine_inputs
set_input_delay {*}$engine -min 0 $engine_inputs
set_output_delay {*}$engine -max 490 $engine_outputs
set_output_delay {*}$engine -min 0 $engine_outputs

# Test controls at the AXI budget, in both domains
set_input_delay {*}$engine -max 490 $test_controls
set_input_delay {*}$engine -min 0 $test_controls
set_input_delay {*}$fabric -max 490 -add_delay $test_controls
set_input_delay {*}$fabric -min 0 -add_delay $test_controls
