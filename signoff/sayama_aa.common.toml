# Sayama-AA top, settings shared by its released layouts
patience = 4
related_clocks = [["clk", "axi_clk"]]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x16_c2_bm_bist.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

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
# The workload run sends seven draws of the tile mix back to back. Power is taken over the first
# draw alone, from its first fragment to the first fragment of the second draw, so reset, the head
# initialization and the final drain stay out of the activity.
[power]
workload = "test=workload"
from_ns = "workload_start_ns_draw1"
to_ns = "workload_end_ns_draw1"
