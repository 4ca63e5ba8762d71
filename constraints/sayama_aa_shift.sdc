# Block top, scan shift mode

# Shift clocks
# Both clocks shift at the same rate and phase.
create_clock -name clk -period 40.00 [get_ports clk]
create_clock -name axi_clk -period 40.00 [get_ports axi_clk]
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
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Core and scan ports
# Every port takes a quarter of the shift period outside.
set core_in [get_ports {scan_in[*] frag_valid frag_data[*] pix_ready}]
set core_out [get_ports {scan_out[*] frag_credit[*] pix_valid pix_data[*]}]
set_input_delay {*}$core_outside -max 10.00 $core_in
set_input_delay {*}$core_outside -min 0.00 $core_in
set_output_delay {*}$core_outside -max 10.00 $core_out
set_output_delay {*}$core_outside -min 0.00 $core_out

# Register port
set register_in [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
                            s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set register_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
                             s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 10.00 $register_in
set_input_delay {*}$axi_outside -min 0.00 $register_in
set_output_delay {*}$axi_outside -max 10.00 $register_out
set_output_delay {*}$axi_outside -min 0.00 $register_out

# Interrupt output
# Like every other port in shift, irq takes a quarter of the shift period outside.
set_output_delay {*}$axi_outside -max 10.00 [get_ports irq]
set_output_delay {*}$axi_outside -min 0.00 [get_ports irq]

# Asynchronous resets
# Both resets stay asynchronous at the pins and are bounded at one shift period, as in functional
# mode. The input delays only give the pins a clock.
set_input_delay {*}$core_outside 0.00 [get_ports rst_n]
set_input_delay {*}$axi_outside 0.00 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 40.00 -from [get_ports {rst_n axi_rst_n}]
# The resets are asynchronous, so hold checks from their pins mean nothing.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
