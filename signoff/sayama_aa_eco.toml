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
# The start is the routed top of release 1.0. Only the interrupt's registers, their input logic,
# the irq port and the scan stitch around the new flops may differ.
[frozen]
start = "build/sayama_aa/final/sayama_aa.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["irq", "eco_*"]
reason = "irq is the new port, and eco_* are the cells and nets that the change adds"
