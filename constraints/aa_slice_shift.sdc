# Slice, scan shift mode

# Shift clock
create_clock -name clk -period 40.00 [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Chains shift with scan_en high.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every clock gate open and every reset released while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan and data ports
# Registered pins take half the shift period outside. Two neighbouring slices then keep 19.75 ns
# each, and the top's own ports, at a quarter period, leave 10 ns for the wires to a slice.
set data_in [get_ports {scan_in[*] frag_in_data[*] frag_in_sel[*] pix_in_valid pix_in_data[*] pix_out_ready}]
set data_out [get_ports {scan_out[*] frag_out_data[*] frag_out_sel[*] pix_in_ready pix_out_valid pix_out_data[*]}]
set_input_delay {*}$outside -max 20.00 $data_in
set_input_delay {*}$outside -min 0.00 $data_in
set_output_delay {*}$outside -max 20.00 $data_out
set_output_delay {*}$outside -min 0.00 $data_out

# Return lanes
# The feedthrough lanes pass the slice without a register, so each lane pin takes a quarter
# of the shift period and leaves 19.75 ns inside.
set lane_in [get_ports {ret_in[*]}]
set lane_out [get_ports {ret_out[*]}]
set_input_delay {*}$outside -max 10.00 $lane_in
set_input_delay {*}$outside -min 0.00 $lane_in
set_output_delay {*}$outside -max 10.00 $lane_out
set_output_delay {*}$outside -min 0.00 $lane_out

# Asynchronous reset
# rst_n stays asynchronous at the pin and is bounded at half a shift period, as in functional mode.
# The input delay only gives the pin a clock.
set_input_delay {*}$outside 0.00 [get_ports rst_n]
set_max_delay -ignore_clock_latency 20.00 -from [get_ports rst_n]
# The reset is asynchronous, so a hold check from its pin means nothing.
set_false_path -hold -from [get_ports rst_n]
