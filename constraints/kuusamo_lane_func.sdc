# Lane constraints, functional mode

create_clock -name clk -period 888.89 [get_ports clk]

# Hold scan shift off, so that every register captures its functional D input
set_case_analysis 0 [get_ports scan_en]

# Hold test mode off, so that no test bypass appears on a functional path
set_case_analysis 0 [get_ports test_mode]

source constraints/kuusamo_lane.sdc
