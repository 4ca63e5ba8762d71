# Block top, functional mode

# Clocks
# axi_clk comes from the chip's clock unit at half the core rate, its rising edges on every other
# rising edge of clk, so both clocks are timed together.
create_clock -name clk -period 8.40 [get_ports clk]
create_clock -name axi_clk -period 16.80 -waveform {0.00 8.40} [get_ports axi_clk]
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Fragment link, west edge
set fragment_in [get_ports {frag_valid frag_data[*]}]
set fragment_out [get_ports {frag_credit[*]}]
set_input_delay {*}$core_outside -max 5.46 $fragment_in
set_input_delay {*}$core_outside -min 0.00 $fragment_in
set_output_delay {*}$core_outside -max 5.46 $fragment_out
set_output_delay {*}$core_outside -min 0.00 $fragment_out

# Pixel link, east edge
set pixel_in [get_ports pix_ready]
set pixel_out [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core_outside -max 3.80 $pixel_in
set_input_delay {*}$core_outside -min 0.00 $pixel_in
set_output_delay {*}$core_outside -max 3.80 $pixel_out
set_output_delay {*}$core_outside -min 0.00 $pixel_out

# Register port, north edge
set register_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                            s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set register_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                             s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 8.40 $register_in
set_input_delay {*}$axi_outside -min 0.00 $register_in
set_output_delay {*}$axi_outside -max 8.40 $register_out
set_output_delay {*}$axi_outside -min 0.00 $register_out

# Interrupt output
# irq is a register port's output on axi_clk and takes that port's budget.
set_output_delay {*}$axi_outside -max 8.40 [get_ports irq]
set_output_delay {*}$axi_outside -min 0.00 [get_ports irq]

# Scan ports
# Chains carry no functional data while scan_en is low, but the ports stay timed. A slice keeps
# 3.95 ns inside its own scan pins and the wires to the top's pins take 2.2 ns, which leaves
# 8.15 - 3.95 - 2.2 = 2.0 ns outside.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 2.00 $scan_inputs
set_input_delay {*}$core_outside -min 0.00 $scan_inputs
set_output_delay {*}$core_outside -max 2.00 $scan_outputs
set_output_delay {*}$core_outside -min 0.00 $scan_outputs

# Asynchronous resets
# rst_n and axi_rst_n are asynchronous at the pins and enter two-flop synchronizers in every slice
# and strip. One clk period from the pin to every synchronizer makes all of them sample the same
# edge or the next, so slices and strips leave reset within a cycle of each other. The input
# delays only give the pins a clock, because the bound replaces their setup checks.
set_input_delay {*}$core_outside 0.00 [get_ports rst_n]
set_input_delay {*}$axi_outside 0.00 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 8.40 -from [get_ports {rst_n axi_rst_n}]
# The resets are asynchronous, so hold checks from their pins mean nothing.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
