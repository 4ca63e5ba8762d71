# Release 1.1: the error interrupt as a change of the routed top of release 1.0
include = ["signoff/sayama_aa.limits.toml", "signoff/sayama_aa_irq.toml", "signoff/sayama_aa.common.toml"]

[files]
synth = "build/eco/synth/sayama_aa.v"
def = "build/eco/final/sayama_aa.def"
gds = "build/eco/final/sayama_aa.gds"

# the hardened slice, four copies
[[macro]]
name = "aa_slice"
lef = "build/aa_slice/views/aa_slice.lef"
gds = "build/aa_slice/final/aa_slice.gds"
lib = { slow = "build/aa_slice/views/aa_slice_slow.lib", typical = "build/aa_slice/views/aa_slice_typ.lib", fast = "build/aa_slice/views/aa_slice_fast.lib" }
report = "build/signoff/aa_slice/report.json"

# What the change must leave as it was
# The start is the routed top of release 1.0. Outside the names below, every port, pin, cell,
# connection, placement and clock-tree sink must be as it was, so the slices, their places, the
# fragment, pixel and return-lane paths and the clock tree stand unchanged.
[frozen]
start = "build/sayama_aa/final/sayama_aa.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
    # the new port, after which s_axi_wdata[3] now follows on the north edge
    "irq",
    "s_axi_wdata[3]",
    # cells and nets that the change adds
    "eco_*",
    # the new registers and their clock gates, which join the clock tree's sinks
    "u_axi_regs.write_data[0]$_DFF_P_",
    "u_axi_regs.write_data[1]$_DFF_P_",
    "u_axi_regs.write_data[2]$_DFF_P_",
    "u_axi_regs.irq_enable[0]$_DFF_PP0_",
    "u_axi_regs.irq_enable[1]$_DFF_PP0_",
    "u_axi_regs.irq_enable[2]$_DFF_PP0_",
    "u_axi_regs.irq$_DFF_PP0_",
    "u_axi_regs.clear_mask[25]$_DFF_P_",
    "u_axi_regs.clear_mask[26]$_DFF_P_",
    "u_axi_regs.clear_mask[27]$_DFF_P_",
    "u_err_counters.irq_status[0]$_DFF_PP0_",
    "u_err_counters.irq_status[1]$_DFF_PP0_",
    "u_err_counters.irq_status[2]$_DFF_PP0_",
    "u_axi_regs.u_data_gate.u_cell",
    "u_axi_regs.u_enable_gate.u_cell",
    "u_axi_regs.u_irq_gate.u_cell",
    "u_err_counters.u_status_gate.u_cell",
    # read data bits 2:0, whose input logic now reads the interrupt registers
    "u_axi_regs.s_axi_rdata[0]$_DFF_PP0_",
    "u_axi_regs.s_axi_rdata[1]$_DFF_PP0_",
    "u_axi_regs.s_axi_rdata[2]$_DFF_PP0_",
    # the flops after which scan chain 16 now passes through the new flops
    "u_axi_regs.clear_mask[2]$_DFF_P_",
    "u_err_counters.g_counter[17].value[14]$_DFFE_PP0P_",
    # the old input logic and hold pads of read data bits 2:0, removed as dead
    "_04215_",
    "_04220_",
    "_04224_",
    "_04225_",
    "_04226_",
    "_04232_",
    "_04237_",
    "_04241_",
    "_04242_",
    "_04258_",
    "_04273_",
    "_04274_",
    "_04275_",
    "_04276_",
    "_04277_",
    "_04278_",
    "_04279_",
    "_04280_",
    "_04281_",
    "_04282_",
    "_04284_",
    "_04285_",
    "_04286_",
    "_04287_",
    "_04288_",
    "_04289_",
    "_04290_",
    "_04291_",
    "_04292_",
    "_04293_",
    "hold2475",
    "hold2484",
    "hold2485",
]
reason = "the interrupt's port, registers, clock gates and input logic, the read data bits that read it, the two scan links that pass through the new flops, and the logic that the new read data logic replaced"

# Targets of the change
# No cell of the release may move. The patched synthesis adds 46 cells net, and the layout adds
# port buffers, ties, fanout buffers and hold pads; the bounds leave room for that and no more.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 600
