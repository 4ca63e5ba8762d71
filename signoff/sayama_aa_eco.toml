# Release 1.1: the error interrupt as a change of the routed top of release 1.0
include = "signoff/sayama_aa.limits.toml"
design = "eco/design.json"
patience = 4
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eco/synth/sayama_aa.v"
def = "build/eco/final/sayama_aa.def"
gds = "build/eco/final/sayama_aa.gds"

[[mode]]
name = "func"
sdc = ["constraints/sayama_aa_func.sdc", "constraints/sayama_aa_irq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sayama_aa_shift.sdc", "constraints/sayama_aa_irq_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.v"]

# the hardened slice, four copies
[[macro]]
name = "aa_slice"
lef = "build/aa_slice/views/aa_slice.lef"
gds = "build/aa_slice/final/aa_slice.gds"
lib = { slow = "build/aa_slice/views/aa_slice_slow.lib", typical = "build/aa_slice/views/aa_slice_typ.lib", fast = "build/aa_slice/views/aa_slice_fast.lib" }
report = "build/signoff/aa_slice/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]",
         "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]",
         "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
         "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
         "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "a write clears the counters that its byte strobes select, whatever its data, and only the interrupt registers read bits 2:0"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*"]
modes = ["func"]
reason = "each slice takes the pin reset into its own two-flop reset synchronizer, whose structure the slice's own sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous pin resets, sampled for assertion and release by a two-flop reset synchronizer on their own clock in each strip and slice"


# interrupt output, a register port's output on axi_clk
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 8.4]
load_ff = 10

# scan ports in functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 10

# asynchronous resets, bounded by set_max_delay
[[timing.port]]
name = "*rst_n"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10

# clocks and test controls
[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"
load_ff = 10

# every other port in scan shift, at a quarter of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to axi_clk; they are open only in shift"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access is answered OKAY: reads of unmapped addresses return 0 and writes there do nothing"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte address bits within a word are ignored"

# Supply feed
# The top's supply pins are the chip's TopMetal2 straps, so sign-off feeds each net over those
# pins and no [power] sources are given. Each slice's own drop is judged in its run, fed where
# these straps cross its TopMetal1 straps, and adds to the top's.

# Power window
# The workload run sends six draws of the tile mix and drains the block after each. Power is taken
# over the first draw alone, from its first to its last fragment sent, so reset, the head
# initialization and the drains stay out of the activity.
[power]
workload = "test=workload"
from_ns = "workload_start_ns_draw1"
to_ns = "workload_end_ns_draw1"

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
