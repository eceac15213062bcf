# Lane constraints for the flow

source constraints/kuusamo_lane_func.sdc

# Free the scan enable and test mode again, because the flow neither buffers a net under
# case analysis nor repairs hold on the shift paths while scan_en is held
unset_case_analysis [get_ports {scan_en test_mode}]

# Time them as column inputs while they are free
set_input_delay {*}$outside -max 300 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 15 [get_ports {scan_en test_mode}]

# Cap the fanout for the flow's repair, which then splits the packer's and the tile
# buffer's wide selects into trees: a 94-pin net of R9 ran 0.25 ns of routed wire
set_max_fanout 24 [current_design]
