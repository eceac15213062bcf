# Lane constraints, scan shift mode

create_clock -name clk -period 10000 [get_ports clk]

# Hold scan shift on, so that every chain is timed from scan input to scan input
set_case_analysis 1 [get_ports scan_en]

# Hold test mode on as the tester does through every test mode
set_case_analysis 1 [get_ports test_mode]

source constraints/kuusamo_lane.sdc
