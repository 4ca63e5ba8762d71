# Slice, functional mode

# Core clock
create_clock -name clk -period 8.40 [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan shift and test mode are both off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode low lets the reset synchronizers and clock gates work.
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
# A session that writes the slice's timing views sets timing_view first, because the view
# writer would count the driver into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fragment bus
# A hop from one station register to the next crosses one slice and one channel in a cycle.
# With x ns outside at the input and y ns at the output, the two insides and a 0.05 ns channel
# fit in 8.15 ns when x + y >= 8.2, so each pin gets 4.1 ns and each inside 4.05 ns.
set fragment_in [get_ports {frag_in_data[*] frag_in_sel[*]}]
set fragment_out [get_ports {frag_out_data[*] frag_out_sel[*]}]
set_input_delay {*}$outside -max 4.10 $fragment_in
set_input_delay {*}$outside -min 0.00 $fragment_in
set_output_delay {*}$outside -max 4.10 $fragment_out
set_output_delay {*}$outside -min 0.00 $fragment_out

# Pixel bus
# Same hop as the fragment bus, with the registered ready running the other way.
set pixel_in [get_ports {pix_in_valid pix_in_data[*] pix_out_ready}]
set pixel_out [get_ports {pix_out_valid pix_out_data[*] pix_in_ready}]
set_input_delay {*}$outside -max 4.10 $pixel_in
set_input_delay {*}$outside -min 0.00 $pixel_in
set_output_delay {*}$outside -max 4.10 $pixel_out
set_output_delay {*}$outside -min 0.00 $pixel_out

# Own return lane
# The lane register sits at the west edge and gets 0.6 ns to the pin, so 8.15 - 0.6 = 7.55 ns
# stay outside.
set own_lane [get_ports {ret_out[0] ret_out[1] ret_out[2] ret_out[3] ret_out[4] ret_out[5] ret_out[6]}]
set_output_delay {*}$outside -max 7.55 $own_lane
set_output_delay {*}$outside -min 0.00 $own_lane

# Feedthrough return lanes
# The latest arrival at any slice is that of lane 3 at the west slice, 0.6 ns from its register
# plus two feedthroughs of 1.2 ns and three channels of 0.05 ns (3.15 ns). The output budget
# leaves 1.2 ns inside (8.15 - 3.15 - 1.2 = 3.8 ns). It covers the 3.55 ns that two more slices,
# their channels and the 1.0 ns west strip leg need after any slice.
set lane_in [get_ports {ret_in[*]}]
set lane_out {}
for {set bit 7} {$bit < 28} {incr bit} {
    lappend lane_out [get_ports "ret_out\[$bit\]"]
}
set_input_delay {*}$outside -max 3.15 $lane_in
set_input_delay {*}$outside -min 0.00 $lane_in
set_output_delay {*}$outside -max 3.80 $lane_out
set_output_delay {*}$outside -min 0.00 $lane_out

# Scan ports
# Chains carry no functional data while scan_en is low, and half a period keeps the ports timed.
# That leaves 3.95 ns inside the slice and 2.2 ns for the top's wires to its own scan pins.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 4.20 $scan_inputs
set_input_delay {*}$outside -min 0.00 $scan_inputs
set_output_delay {*}$outside -max 4.20 $scan_outputs
set_output_delay {*}$outside -min 0.00 $scan_outputs

# Asynchronous reset
# rst_n is asynchronous at the pin and enters the slice's two-flop synchronizer. The top bounds
# it at one period from its own pin to every synchronizer, so that all of them sample the same
# edge or the next, and the slice takes half of that. The input delay only gives the pin a clock,
# because the bound replaces its setup check.
set_input_delay {*}$outside 0.00 [get_ports rst_n]
set_max_delay -ignore_clock_latency 4.20 -from [get_ports rst_n]
# The reset is asynchronous, so a hold check from its pin means nothing.
set_false_path -hold -from [get_ports rst_n]
