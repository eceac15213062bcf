# Lane constraints shared by both modes

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derate on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros twice as much, since their Liberty is a typical view alone
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# Drive and load at the lane edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival at the lane registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Column registers in the spine, on the lane's column buffer
set column_inputs [get_ports {rst_n job_valid job_data* rreq_ready wrsp_valid wrsp_error}]
set column_outputs [get_ports {job_ready rreq_valid rreq_addr* wreq_request_meta wreq_request_data sts_*}]
set_input_delay {*}$outside -max 300 $column_inputs
set_input_delay {*}$outside -min 15 $column_inputs
set_output_delay {*}$outside -max 350 $column_outputs
set_output_delay {*}$outside -min -22 $column_outputs

# Read return from the mid-spine register, clocked apart from the lane at the root
set_input_delay {*}$outside -max 400 [get_ports rret_*]
set_input_delay {*}$outside -min 37 [get_ports rret_*]

# Write grant and write beats, on registers shared by a column
set_input_delay {*}$outside -max 300 [get_ports {wreq_grant wreq_grant_meta}]
set_input_delay {*}$outside -min -13 [get_ports {wreq_grant wreq_grant_meta}]
set write_beat [get_ports {wreq_valid wreq_addr* wreq_data* wreq_strobe*}]
set_output_delay {*}$outside -max 300 $write_beat
set_output_delay {*}$outside -min -40 $write_beat

# Ring links, flop to flop between neighbours. The receiver holds the hold delay.
set ring_inputs [get_ports {ring_in_valid ring_in_token ring_in_data* ring_out_credit}]
set ring_outputs [get_ports {ring_out_valid ring_out_token ring_out_data* ring_in_credit}]
set_input_delay {*}$outside -max 280 $ring_inputs
set_input_delay {*}$outside -min -13 $ring_inputs
set_output_delay {*}$outside -max 650 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Scan chains through their retiming registers in the west strip
set_input_delay {*}$outside -max 430 [get_ports scan_in*]
set_input_delay {*}$outside -min -13 [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min -40 [get_ports scan_out*]
