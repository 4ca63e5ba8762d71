# Interrupt output, scan shift (release 1.1)

# Budget against the mean clock arrival
# Like every other port in shift, irq takes a quarter of the shift period outside.
source /opt/signoff/sdc.tcl
set irq_outside [at_mean_arrival axi_clk]
set_load 0.010 [get_ports irq]
set_output_delay {*}$irq_outside -max 10.00 [get_ports irq]
set_output_delay {*}$irq_outside -min 0.00 [get_ports irq]
