include = "signoff/aa_slice.limits.toml"
design = "designs/aa_slice.json"
patience = 3

[files]
synth = "build/synth/aa_slice/aa_slice.v"
def = "build/aa_slice/final/aa_slice.def"
gds = "build/aa_slice/final/aa_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/aa_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aa_slice_shift.sdc"]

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

# fragment and pixel buses, one station hop split at the pins
[[timing.port]]
name = "frag_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 10

# return lanes: feedthrough inputs, own lane at the west edge, feedthrough outputs
[[timing.port]]
name = "ret_in*"
modes = ["func"]
input_ns = [0.0, 3.15]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ret_out[0]"
modes = ["func"]
output_ns = [0.0, 7.55]
load_ff = 10

[[timing.port]]
name = "ret_out[1]"
modes = ["func"]
output_ns = [0.0, 7.55]
load_ff = 10

[[timing.port]]
name = "ret_out[2]"
modes = ["func"]
output_ns = [0.0, 7.55]
load_ff = 10

[[timing.port]]
name = "ret_out[3]"
modes = ["func"]
output_ns = [0.0, 7.55]
load_ff = 10

[[timing.port]]
name = "ret_out[4]"
modes = ["func"]
output_ns = [0.0, 7.55]
load_ff = 10

[[timing.port]]
name = "ret_out[5]"
modes = ["func"]
output_ns = [0.0, 7.55]
load_ff = 10

[[timing.port]]
name = "ret_out[6]"
modes = ["func"]
output_ns = [0.0, 7.55]
load_ff = 10

[[timing.port]]
name = "ret_out*"
modes = ["func"]
output_ns = [0.0, 3.8]
load_ff = 10

# scan ports in functional mode, timed at half a period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.2]
load_ff = 10

# asynchronous reset, bounded by set_max_delay
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10

# clock and test controls
[[timing.port]]
name = "clk"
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

# scan shift: return lanes at a quarter of the period, other ports at half
[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous pin reset, sampled for assertion and release by the slice's two-flop reset synchronizer"

[[allow]]
what = "constant_output"
names = ["frag_out_sel[3]"]
reason = "the select shifts down one place in every slice, so its top bit leaves each slice as 0 and the east neighbour's bit 3 is never set"
