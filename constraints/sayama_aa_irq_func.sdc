# Interrupt output, functional mode (release 1.1)

# Budget against the mean clock arrival
# irq is a register port's output on axi_clk and takes that port's budget.
source /opt/signoff/sdc.tcl
set irq_outside [at_mean_arrival axi_clk]
set_load 0.010 [get_ports irq]
set_output_delay {*}$irq_outside -max 8.40 [get_ports irq]
set_output_delay {*}$irq_outside -min 0.00 [get_ports irq]
