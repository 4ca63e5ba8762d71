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

# Supply feed points
# The top joins the slice where its TopMetal2 straps (5 um wide, 60 um pitch) cross the slice's
# TopMetal1 straps, at the same points in all four positions. The lists are written by
# scripts/feed_points.py from the routed DEFs of both levels.
# The activity is the first of the workload run's six draws, from its first to its last fragment
# sent, so reset, the head initialization and the drains between draws stay out of it.
[power]
workload = "test=workload"
from_ns = "workload_start_ns_draw1"
to_ns = "workload_end_ns_draw1"
sources.VDD = [["TopMetal1", 55.280, 14.760], ["TopMetal1", 55.280, 74.760], ["TopMetal1", 55.280, 134.760], ["TopMetal1", 55.280, 194.760], ["TopMetal1", 55.280, 254.760], ["TopMetal1", 55.280, 314.760], ["TopMetal1", 55.280, 374.760], ["TopMetal1", 55.280, 434.760], ["TopMetal1", 55.280, 494.760], ["TopMetal1", 55.280, 554.760], ["TopMetal1", 55.280, 614.760], ["TopMetal1", 55.280, 674.760], ["TopMetal1", 55.280, 734.760], ["TopMetal1", 55.280, 794.760], ["TopMetal1", 55.280, 854.760], ["TopMetal1", 55.280, 914.760], ["TopMetal1", 55.280, 974.760], ["TopMetal1", 55.280, 1034.760], ["TopMetal1", 55.280, 1094.760], ["TopMetal1", 55.280, 1154.760], ["TopMetal1", 55.280, 1214.760], ["TopMetal1", 55.280, 1274.760], ["TopMetal1", 55.280, 1334.760], ["TopMetal1", 55.280, 1394.760], ["TopMetal1", 55.280, 1454.760], ["TopMetal1", 55.280, 1514.760], ["TopMetal1", 55.280, 1574.760], ["TopMetal1", 55.280, 1634.760], ["TopMetal1", 55.280, 1694.760], ["TopMetal1", 55.280, 1754.760], ["TopMetal1", 55.280, 1814.760], ["TopMetal1", 55.280, 1874.760], ["TopMetal1", 55.280, 1934.760], ["TopMetal1", 55.280, 1994.760], ["TopMetal1", 105.680, 14.760], ["TopMetal1", 105.680, 74.760], ["TopMetal1", 105.680, 134.760], ["TopMetal1", 105.680, 194.760], ["TopMetal1", 105.680, 254.760], ["TopMetal1", 105.680, 314.760], ["TopMetal1", 105.680, 374.760], ["TopMetal1", 105.680, 434.760], ["TopMetal1", 105.680, 494.760], ["TopMetal1", 105.680, 554.760], ["TopMetal1", 105.680, 614.760], ["TopMetal1", 105.680, 674.760], ["TopMetal1", 105.680, 734.760], ["TopMetal1", 105.680, 794.760], ["TopMetal1", 105.680, 854.760], ["TopMetal1", 105.680, 914.760], ["TopMetal1", 105.680, 974.760], ["TopMetal1", 105.680, 1034.760], ["TopMetal1", 105.680, 1094.760], ["TopMetal1", 105.680, 1154.760], ["TopMetal1", 105.680, 1214.760], ["TopMetal1", 105.680, 1274.760], ["TopMetal1", 105.680, 1334.760], ["TopMetal1", 105.680, 1394.760], ["TopMetal1", 105.680, 1454.760], ["TopMetal1", 105.680, 1514.760], ["TopMetal1", 105.680, 1574.760], ["TopMetal1", 105.680, 1634.760], ["TopMetal1", 105.680, 1694.760], ["TopMetal1", 105.680, 1754.760], ["TopMetal1", 105.680, 1814.760], ["TopMetal1", 105.680, 1874.760], ["TopMetal1", 105.680, 1934.760], ["TopMetal1", 105.680, 1994.760], ["TopMetal1", 156.080, 14.760], ["TopMetal1", 156.080, 74.760], ["TopMetal1", 156.080, 134.760], ["TopMetal1", 156.080, 194.760], ["TopMetal1", 156.080, 254.760], ["TopMetal1", 156.080, 314.760], ["TopMetal1", 156.080, 374.760], ["TopMetal1", 156.080, 434.760], ["TopMetal1", 156.080, 494.760], ["TopMetal1", 156.080, 554.760], ["TopMetal1", 156.080, 614.760], ["TopMetal1", 156.080, 674.760], ["TopMetal1", 156.080, 734.760], ["TopMetal1", 156.080, 794.760], ["TopMetal1", 156.080, 854.760], ["TopMetal1", 156.080, 914.760], ["TopMetal1", 156.080, 974.760], ["TopMetal1", 156.080, 1034.760], ["TopMetal1", 156.080, 1094.760], ["TopMetal1", 156.080, 1154.760], ["TopMetal1", 156.080, 1214.760], ["TopMetal1", 156.080, 1274.760], ["TopMetal1", 156.080, 1334.760], ["TopMetal1", 156.080, 1394.760], ["TopMetal1", 156.080, 1454.760], ["TopMetal1", 156.080, 1514.760], ["TopMetal1", 156.080, 1574.760], ["TopMetal1", 156.080, 1634.760], ["TopMetal1", 156.080, 1694.760], ["TopMetal1", 156.080, 1754.760], ["TopMetal1", 156.080, 1814.760], ["TopMetal1", 156.080, 1874.760], ["TopMetal1", 156.080, 1934.760], ["TopMetal1", 156.080, 1994.760], ["TopMetal1", 206.480, 14.760], ["TopMetal1", 206.480, 74.760], ["TopMetal1", 206.480, 134.760], ["TopMetal1", 206.480, 194.760], ["TopMetal1", 206.480, 254.760], ["TopMetal1", 206.480, 314.760], ["TopMetal1", 206.480, 374.760], ["TopMetal1", 206.480, 434.760], ["TopMetal1", 206.480, 494.760], ["TopMetal1", 206.480, 554.760], ["TopMetal1", 206.480, 614.760], ["TopMetal1", 206.480, 674.760], ["TopMetal1", 206.480, 734.760], ["TopMetal1", 206.480, 794.760], ["TopMetal1", 206.480, 854.760], ["TopMetal1", 206.480, 914.760], ["TopMetal1", 206.480, 974.760], ["TopMetal1", 206.480, 1034.760], ["TopMetal1", 206.480, 1094.760], ["TopMetal1", 206.480, 1154.760], ["TopMetal1", 206.480, 1214.760], ["TopMetal1", 206.480, 1274.760], ["TopMetal1", 206.480, 1334.760], ["TopMetal1", 206.480, 1394.760], ["TopMetal1", 206.480, 1454.760], ["TopMetal1", 206.480, 1514.760], ["TopMetal1", 206.480, 1574.760], ["TopMetal1", 206.480, 1634.760], ["TopMetal1", 206.480, 1694.760], ["TopMetal1", 206.480, 1754.760], ["TopMetal1", 206.480, 1814.760], ["TopMetal1", 206.480, 1874.760], ["TopMetal1", 206.480, 1934.760], ["TopMetal1", 206.480, 1994.760], ["TopMetal1", 256.880, 14.760], ["TopMetal1", 256.880, 74.760], ["TopMetal1", 256.880, 134.760], ["TopMetal1", 256.880, 194.760], ["TopMetal1", 256.880, 254.760], ["TopMetal1", 256.880, 314.760], ["TopMetal1", 256.880, 374.760], ["TopMetal1", 256.880, 434.760], ["TopMetal1", 256.880, 494.760], ["TopMetal1", 256.880, 554.760], ["TopMetal1", 256.880, 614.760], ["TopMetal1", 256.880, 674.760], ["TopMetal1", 256.880, 734.760], ["TopMetal1", 256.880, 794.760], ["TopMetal1", 256.880, 854.760], ["TopMetal1", 256.880, 914.760], ["TopMetal1", 256.880, 974.760], ["TopMetal1", 256.880, 1034.760], ["TopMetal1", 256.880, 1094.760], ["TopMetal1", 256.880, 1154.760], ["TopMetal1", 256.880, 1214.760], ["TopMetal1", 256.880, 1274.760], ["TopMetal1", 256.880, 1334.760], ["TopMetal1", 256.880, 1394.760], ["TopMetal1", 256.880, 1454.760], ["TopMetal1", 256.880, 1514.760], ["TopMetal1", 256.880, 1574.760], ["TopMetal1", 256.880, 1634.760], ["TopMetal1", 256.880, 1694.760], ["TopMetal1", 256.880, 1754.760], ["TopMetal1", 256.880, 1814.760], ["TopMetal1", 256.880, 1874.760], ["TopMetal1", 256.880, 1934.760], ["TopMetal1", 256.880, 1994.760], ["TopMetal1", 307.280, 14.760], ["TopMetal1", 307.280, 74.760], ["TopMetal1", 307.280, 134.760], ["TopMetal1", 307.280, 194.760], ["TopMetal1", 307.280, 254.760], ["TopMetal1", 307.280, 314.760], ["TopMetal1", 307.280, 374.760], ["TopMetal1", 307.280, 434.760], ["TopMetal1", 307.280, 494.760], ["TopMetal1", 307.280, 554.760], ["TopMetal1", 307.280, 614.760], ["TopMetal1", 307.280, 674.760], ["TopMetal1", 307.280, 734.760], ["TopMetal1", 307.280, 794.760], ["TopMetal1", 307.280, 854.760], ["TopMetal1", 307.280, 914.760], ["TopMetal1", 307.280, 974.760], ["TopMetal1", 307.280, 1034.760], ["TopMetal1", 307.280, 1094.760], ["TopMetal1", 307.280, 1154.760], ["TopMetal1", 307.280, 1214.760], ["TopMetal1", 307.280, 1274.760], ["TopMetal1", 307.280, 1334.760], ["TopMetal1", 307.280, 1394.760], ["TopMetal1", 307.280, 1454.760], ["TopMetal1", 307.280, 1514.760], ["TopMetal1", 307.280, 1574.760], ["TopMetal1", 307.280, 1634.760], ["TopMetal1", 307.280, 1694.760], ["TopMetal1", 307.280, 1754.760], ["TopMetal1", 307.280, 1814.760], ["TopMetal1", 307.280, 1874.760], ["TopMetal1", 307.280, 1934.760], ["TopMetal1", 307.280, 1994.760], ["TopMetal1", 357.680, 14.760], ["TopMetal1", 357.680, 74.760], ["TopMetal1", 357.680, 134.760], ["TopMetal1", 357.680, 194.760], ["TopMetal1", 357.680, 254.760], ["TopMetal1", 357.680, 314.760], ["TopMetal1", 357.680, 374.760], ["TopMetal1", 357.680, 434.760], ["TopMetal1", 357.680, 494.760], ["TopMetal1", 357.680, 554.760], ["TopMetal1", 357.680, 614.760], ["TopMetal1", 357.680, 674.760], ["TopMetal1", 357.680, 734.760], ["TopMetal1", 357.680, 794.760], ["TopMetal1", 357.680, 854.760], ["TopMetal1", 357.680, 914.760], ["TopMetal1", 357.680, 974.760], ["TopMetal1", 357.680, 1034.760], ["TopMetal1", 357.680, 1094.760], ["TopMetal1", 357.680, 1154.760], ["TopMetal1", 357.680, 1214.760], ["TopMetal1", 357.680, 1274.760], ["TopMetal1", 357.680, 1334.760], ["TopMetal1", 357.680, 1394.760], ["TopMetal1", 357.680, 1454.760], ["TopMetal1", 357.680, 1514.760], ["TopMetal1", 357.680, 1574.760], ["TopMetal1", 357.680, 1634.760], ["TopMetal1", 357.680, 1694.760], ["TopMetal1", 357.680, 1754.760], ["TopMetal1", 357.680, 1814.760], ["TopMetal1", 357.680, 1874.760], ["TopMetal1", 357.680, 1934.760], ["TopMetal1", 357.680, 1994.760], ["TopMetal1", 408.080, 14.760], ["TopMetal1", 408.080, 74.760], ["TopMetal1", 408.080, 134.760], ["TopMetal1", 408.080, 194.760], ["TopMetal1", 408.080, 254.760], ["TopMetal1", 408.080, 314.760], ["TopMetal1", 408.080, 374.760], ["TopMetal1", 408.080, 434.760], ["TopMetal1", 408.080, 494.760], ["TopMetal1", 408.080, 554.760], ["TopMetal1", 408.080, 614.760], ["TopMetal1", 408.080, 674.760], ["TopMetal1", 408.080, 734.760], ["TopMetal1", 408.080, 794.760], ["TopMetal1", 408.080, 854.760], ["TopMetal1", 408.080, 914.760], ["TopMetal1", 408.080, 974.760], ["TopMetal1", 408.080, 1034.760], ["TopMetal1", 408.080, 1094.760], ["TopMetal1", 408.080, 1154.760], ["TopMetal1", 408.080, 1214.760], ["TopMetal1", 408.080, 1274.760], ["TopMetal1", 408.080, 1334.760], ["TopMetal1", 408.080, 1394.760], ["TopMetal1", 408.080, 1454.760], ["TopMetal1", 408.080, 1514.760], ["TopMetal1", 408.080, 1574.760], ["TopMetal1", 408.080, 1634.760], ["TopMetal1", 408.080, 1694.760], ["TopMetal1", 408.080, 1754.760], ["TopMetal1", 408.080, 1814.760], ["TopMetal1", 408.080, 1874.760], ["TopMetal1", 408.080, 1934.760], ["TopMetal1", 408.080, 1994.760], ["TopMetal1", 458.480, 14.760], ["TopMetal1", 458.480, 74.760], ["TopMetal1", 458.480, 134.760], ["TopMetal1", 458.480, 194.760], ["TopMetal1", 458.480, 254.760], ["TopMetal1", 458.480, 314.760], ["TopMetal1", 458.480, 374.760], ["TopMetal1", 458.480, 434.760], ["TopMetal1", 458.480, 494.760], ["TopMetal1", 458.480, 554.760], ["TopMetal1", 458.480, 614.760], ["TopMetal1", 458.480, 674.760], ["TopMetal1", 458.480, 734.760], ["TopMetal1", 458.480, 794.760], ["TopMetal1", 458.480, 854.760], ["TopMetal1", 458.480, 914.760], ["TopMetal1", 458.480, 974.760], ["TopMetal1", 458.480, 1034.760], ["TopMetal1", 458.480, 1094.760], ["TopMetal1", 458.480, 1154.760], ["TopMetal1", 458.480, 1214.760], ["TopMetal1", 458.480, 1274.760], ["TopMetal1", 458.480, 1334.760], ["TopMetal1", 458.480, 1394.760], ["TopMetal1", 458.480, 1454.760], ["TopMetal1", 458.480, 1514.760], ["TopMetal1", 458.480, 1574.760], ["TopMetal1", 458.480, 1634.760], ["TopMetal1", 458.480, 1694.760], ["TopMetal1", 458.480, 1754.760], ["TopMetal1", 458.480, 1814.760], ["TopMetal1", 458.480, 1874.760], ["TopMetal1", 458.480, 1934.760], ["TopMetal1", 458.480, 1994.760], ["TopMetal1", 508.880, 14.760], ["TopMetal1", 508.880, 74.760], ["TopMetal1", 508.880, 134.760], ["TopMetal1", 508.880, 194.760], ["TopMetal1", 508.880, 254.760], ["TopMetal1", 508.880, 314.760], ["TopMetal1", 508.880, 374.760], ["TopMetal1", 508.880, 434.760], ["TopMetal1", 508.880, 494.760], ["TopMetal1", 508.880, 554.760], ["TopMetal1", 508.880, 614.760], ["TopMetal1", 508.880, 674.760], ["TopMetal1", 508.880, 734.760], ["TopMetal1", 508.880, 794.760], ["TopMetal1", 508.880, 854.760], ["TopMetal1", 508.880, 914.760], ["TopMetal1", 508.880, 974.760], ["TopMetal1", 508.880, 1034.760], ["TopMetal1", 508.880, 1094.760], ["TopMetal1", 508.880, 1154.760], ["TopMetal1", 508.880, 1214.760], ["TopMetal1", 508.880, 1274.760], ["TopMetal1", 508.880, 1334.760], ["TopMetal1", 508.880, 1394.760], ["TopMetal1", 508.880, 1454.760], ["TopMetal1", 508.880, 1514.760], ["TopMetal1", 508.880, 1574.760], ["TopMetal1", 508.880, 1634.760], ["TopMetal1", 508.880, 1694.760], ["TopMetal1", 508.880, 1754.760], ["TopMetal1", 508.880, 1814.760], ["TopMetal1", 508.880, 1874.760], ["TopMetal1", 508.880, 1934.760], ["TopMetal1", 508.880, 1994.760], ["TopMetal1", 559.280, 14.760], ["TopMetal1", 559.280, 74.760], ["TopMetal1", 559.280, 134.760], ["TopMetal1", 559.280, 194.760], ["TopMetal1", 559.280, 254.760], ["TopMetal1", 559.280, 314.760], ["TopMetal1", 559.280, 374.760], ["TopMetal1", 559.280, 434.760], ["TopMetal1", 559.280, 494.760], ["TopMetal1", 559.280, 554.760], ["TopMetal1", 559.280, 614.760], ["TopMetal1", 559.280, 674.760], ["TopMetal1", 559.280, 734.760], ["TopMetal1", 559.280, 794.760], ["TopMetal1", 559.280, 854.760], ["TopMetal1", 559.280, 914.760], ["TopMetal1", 559.280, 974.760], ["TopMetal1", 559.280, 1034.760], ["TopMetal1", 559.280, 1094.760], ["TopMetal1", 559.280, 1154.760], ["TopMetal1", 559.280, 1214.760], ["TopMetal1", 559.280, 1274.760], ["TopMetal1", 559.280, 1334.760], ["TopMetal1", 559.280, 1394.760], ["TopMetal1", 559.280, 1454.760], ["TopMetal1", 559.280, 1514.760], ["TopMetal1", 559.280, 1574.760], ["TopMetal1", 559.280, 1634.760], ["TopMetal1", 559.280, 1694.760], ["TopMetal1", 559.280, 1754.760], ["TopMetal1", 559.280, 1814.760], ["TopMetal1", 559.280, 1874.760], ["TopMetal1", 559.280, 1934.760], ["TopMetal1", 559.280, 1994.760], ["TopMetal1", 609.680, 14.760], ["TopMetal1", 609.680, 74.760], ["TopMetal1", 609.680, 134.760], ["TopMetal1", 609.680, 194.760], ["TopMetal1", 609.680, 254.760], ["TopMetal1", 609.680, 314.760], ["TopMetal1", 609.680, 374.760], ["TopMetal1", 609.680, 434.760], ["TopMetal1", 609.680, 494.760], ["TopMetal1", 609.680, 554.760], ["TopMetal1", 609.680, 614.760], ["TopMetal1", 609.680, 674.760], ["TopMetal1", 609.680, 734.760], ["TopMetal1", 609.680, 794.760], ["TopMetal1", 609.680, 854.760], ["TopMetal1", 609.680, 914.760], ["TopMetal1", 609.680, 974.760], ["TopMetal1", 609.680, 1034.760], ["TopMetal1", 609.680, 1094.760], ["TopMetal1", 609.680, 1154.760], ["TopMetal1", 609.680, 1214.760], ["TopMetal1", 609.680, 1274.760], ["TopMetal1", 609.680, 1334.760], ["TopMetal1", 609.680, 1394.760], ["TopMetal1", 609.680, 1454.760], ["TopMetal1", 609.680, 1514.760], ["TopMetal1", 609.680, 1574.760], ["TopMetal1", 609.680, 1634.760], ["TopMetal1", 609.680, 1694.760], ["TopMetal1", 609.680, 1754.760], ["TopMetal1", 609.680, 1814.760], ["TopMetal1", 609.680, 1874.760], ["TopMetal1", 609.680, 1934.760], ["TopMetal1", 609.680, 1994.760], ["TopMetal1", 660.080, 14.760], ["TopMetal1", 660.080, 74.760], ["TopMetal1", 660.080, 134.760], ["TopMetal1", 660.080, 194.760], ["TopMetal1", 660.080, 254.760], ["TopMetal1", 660.080, 314.760], ["TopMetal1", 660.080, 374.760], ["TopMetal1", 660.080, 434.760], ["TopMetal1", 660.080, 494.760], ["TopMetal1", 660.080, 554.760], ["TopMetal1", 660.080, 614.760], ["TopMetal1", 660.080, 674.760], ["TopMetal1", 660.080, 734.760], ["TopMetal1", 660.080, 794.760], ["TopMetal1", 660.080, 854.760], ["TopMetal1", 660.080, 914.760], ["TopMetal1", 660.080, 974.760], ["TopMetal1", 660.080, 1034.760], ["TopMetal1", 660.080, 1094.760], ["TopMetal1", 660.080, 1154.760], ["TopMetal1", 660.080, 1214.760], ["TopMetal1", 660.080, 1274.760], ["TopMetal1", 660.080, 1334.760], ["TopMetal1", 660.080, 1394.760], ["TopMetal1", 660.080, 1454.760], ["TopMetal1", 660.080, 1514.760], ["TopMetal1", 660.080, 1574.760], ["TopMetal1", 660.080, 1634.760], ["TopMetal1", 660.080, 1694.760], ["TopMetal1", 660.080, 1754.760], ["TopMetal1", 660.080, 1814.760], ["TopMetal1", 660.080, 1874.760], ["TopMetal1", 660.080, 1934.760], ["TopMetal1", 660.080, 1994.760], ["TopMetal1", 710.480, 14.760], ["TopMetal1", 710.480, 74.760], ["TopMetal1", 710.480, 134.760], ["TopMetal1", 710.480, 194.760], ["TopMetal1", 710.480, 254.760], ["TopMetal1", 710.480, 314.760], ["TopMetal1", 710.480, 374.760], ["TopMetal1", 710.480, 434.760], ["TopMetal1", 710.480, 494.760], ["TopMetal1", 710.480, 554.760], ["TopMetal1", 710.480, 614.760], ["TopMetal1", 710.480, 674.760], ["TopMetal1", 710.480, 734.760], ["TopMetal1", 710.480, 794.760], ["TopMetal1", 710.480, 854.760], ["TopMetal1", 710.480, 914.760], ["TopMetal1", 710.480, 974.760], ["TopMetal1", 710.480, 1034.760], ["TopMetal1", 710.480, 1094.760], ["TopMetal1", 710.480, 1154.760], ["TopMetal1", 710.480, 1214.760], ["TopMetal1", 710.480, 1274.760], ["TopMetal1", 710.480, 1334.760], ["TopMetal1", 710.480, 1394.760], ["TopMetal1", 710.480, 1454.760], ["TopMetal1", 710.480, 1514.760], ["TopMetal1", 710.480, 1574.760], ["TopMetal1", 710.480, 1634.760], ["TopMetal1", 710.480, 1694.760], ["TopMetal1", 710.480, 1754.760], ["TopMetal1", 710.480, 1814.760], ["TopMetal1", 710.480, 1874.760], ["TopMetal1", 710.480, 1934.760], ["TopMetal1", 710.480, 1994.760], ["TopMetal1", 760.880, 14.760], ["TopMetal1", 760.880, 74.760], ["TopMetal1", 760.880, 134.760], ["TopMetal1", 760.880, 194.760], ["TopMetal1", 760.880, 254.760], ["TopMetal1", 760.880, 314.760], ["TopMetal1", 760.880, 374.760], ["TopMetal1", 760.880, 434.760], ["TopMetal1", 760.880, 494.760], ["TopMetal1", 760.880, 554.760], ["TopMetal1", 760.880, 614.760], ["TopMetal1", 760.880, 674.760], ["TopMetal1", 760.880, 734.760], ["TopMetal1", 760.880, 794.760], ["TopMetal1", 760.880, 854.760], ["TopMetal1", 760.880, 914.760], ["TopMetal1", 760.880, 974.760], ["TopMetal1", 760.880, 1034.760], ["TopMetal1", 760.880, 1094.760], ["TopMetal1", 760.880, 1154.760], ["TopMetal1", 760.880, 1214.760], ["TopMetal1", 760.880, 1274.760], ["TopMetal1", 760.880, 1334.760], ["TopMetal1", 760.880, 1394.760], ["TopMetal1", 760.880, 1454.760], ["TopMetal1", 760.880, 1514.760], ["TopMetal1", 760.880, 1574.760], ["TopMetal1", 760.880, 1634.760], ["TopMetal1", 760.880, 1694.760], ["TopMetal1", 760.880, 1754.760], ["TopMetal1", 760.880, 1814.760], ["TopMetal1", 760.880, 1874.760], ["TopMetal1", 760.880, 1934.760], ["TopMetal1", 760.880, 1994.760], ["TopMetal1", 811.280, 14.760], ["TopMetal1", 811.280, 74.760], ["TopMetal1", 811.280, 134.760], ["TopMetal1", 811.280, 194.760], ["TopMetal1", 811.280, 254.760], ["TopMetal1", 811.280, 314.760], ["TopMetal1", 811.280, 374.760], ["TopMetal1", 811.280, 434.760], ["TopMetal1", 811.280, 494.760], ["TopMetal1", 811.280, 554.760], ["TopMetal1", 811.280, 614.760], ["TopMetal1", 811.280, 674.760], ["TopMetal1", 811.280, 734.760], ["TopMetal1", 811.280, 794.760], ["TopMetal1", 811.280, 854.760], ["TopMetal1", 811.280, 914.760], ["TopMetal1", 811.280, 974.760], ["TopMetal1", 811.280, 1034.760], ["TopMetal1", 811.280, 1094.760], ["TopMetal1", 811.280, 1154.760], ["TopMetal1", 811.280, 1214.760], ["TopMetal1", 811.280, 1274.760], ["TopMetal1", 811.280, 1334.760], ["TopMetal1", 811.280, 1394.760], ["TopMetal1", 811.280, 1454.760], ["TopMetal1", 811.280, 1514.760], ["TopMetal1", 811.280, 1574.760], ["TopMetal1", 811.280, 1634.760], ["TopMetal1", 811.280, 1694.760], ["TopMetal1", 811.280, 1754.760], ["TopMetal1", 811.280, 1814.760], ["TopMetal1", 811.280, 1874.760], ["TopMetal1", 811.280, 1934.760], ["TopMetal1", 811.280, 1994.760], ["TopMetal1", 861.680, 14.760], ["TopMetal1", 861.680, 74.760], ["TopMetal1", 861.680, 134.760], ["TopMetal1", 861.680, 194.760], ["TopMetal1", 861.680, 254.760], ["TopMetal1", 861.680, 314.760], ["TopMetal1", 861.680, 374.760], ["TopMetal1", 861.680, 434.760], ["TopMetal1", 861.680, 494.760], ["TopMetal1", 861.680, 554.760], ["TopMetal1", 861.680, 614.760], ["TopMetal1", 861.680, 674.760], ["TopMetal1", 861.680, 734.760], ["TopMetal1", 861.680, 794.760], ["TopMetal1", 861.680, 854.760], ["TopMetal1", 861.680, 914.760], ["TopMetal1", 861.680, 974.760], ["TopMetal1", 861.680, 1034.760], ["TopMetal1", 861.680, 1094.760], ["TopMetal1", 861.680, 1154.760], ["TopMetal1", 861.680, 1214.760], ["TopMetal1", 861.680, 1274.760], ["TopMetal1", 861.680, 1334.760], ["TopMetal1", 861.680, 1394.760], ["TopMetal1", 861.680, 1454.760], ["TopMetal1", 861.680, 1514.760], ["TopMetal1", 861.680, 1574.760], ["TopMetal1", 861.680, 1634.760], ["TopMetal1", 861.680, 1694.760], ["TopMetal1", 861.680, 1754.760], ["TopMetal1", 861.680, 1814.760], ["TopMetal1", 861.680, 1874.760], ["TopMetal1", 861.680, 1934.760], ["TopMetal1", 861.680, 1994.760], ["TopMetal1", 912.080, 14.760], ["TopMetal1", 912.080, 74.760], ["TopMetal1", 912.080, 134.760], ["TopMetal1", 912.080, 194.760], ["TopMetal1", 912.080, 254.760], ["TopMetal1", 912.080, 314.760], ["TopMetal1", 912.080, 374.760], ["TopMetal1", 912.080, 434.760], ["TopMetal1", 912.080, 494.760], ["TopMetal1", 912.080, 554.760], ["TopMetal1", 912.080, 614.760], ["TopMetal1", 912.080, 674.760], ["TopMetal1", 912.080, 734.760], ["TopMetal1", 912.080, 794.760], ["TopMetal1", 912.080, 854.760], ["TopMetal1", 912.080, 914.760], ["TopMetal1", 912.080, 974.760], ["TopMetal1", 912.080, 1034.760], ["TopMetal1", 912.080, 1094.760], ["TopMetal1", 912.080, 1154.760], ["TopMetal1", 912.080, 1214.760], ["TopMetal1", 912.080, 1274.760], ["TopMetal1", 912.080, 1334.760], ["TopMetal1", 912.080, 1394.760], ["TopMetal1", 912.080, 1454.760], ["TopMetal1", 912.080, 1514.760], ["TopMetal1", 912.080, 1574.760], ["TopMetal1", 912.080, 1634.760], ["TopMetal1", 912.080, 1694.760], ["TopMetal1", 912.080, 1754.760], ["TopMetal1", 912.080, 1814.760], ["TopMetal1", 912.080, 1874.760], ["TopMetal1", 912.080, 1934.760], ["TopMetal1", 912.080, 1994.760], ["TopMetal1", 962.480, 14.760], ["TopMetal1", 962.480, 74.760], ["TopMetal1", 962.480, 134.760], ["TopMetal1", 962.480, 194.760], ["TopMetal1", 962.480, 254.760], ["TopMetal1", 962.480, 314.760], ["TopMetal1", 962.480, 374.760], ["TopMetal1", 962.480, 434.760], ["TopMetal1", 962.480, 494.760], ["TopMetal1", 962.480, 554.760], ["TopMetal1", 962.480, 614.760], ["TopMetal1", 962.480, 674.760], ["TopMetal1", 962.480, 734.760], ["TopMetal1", 962.480, 794.760], ["TopMetal1", 962.480, 854.760], ["TopMetal1", 962.480, 914.760], ["TopMetal1", 962.480, 974.760], ["TopMetal1", 962.480, 1034.760], ["TopMetal1", 962.480, 1094.760], ["TopMetal1", 962.480, 1154.760], ["TopMetal1", 962.480, 1214.760], ["TopMetal1", 962.480, 1274.760], ["TopMetal1", 962.480, 1334.760], ["TopMetal1", 962.480, 1394.760], ["TopMetal1", 962.480, 1454.760], ["TopMetal1", 962.480, 1514.760], ["TopMetal1", 962.480, 1574.760], ["TopMetal1", 962.480, 1634.760], ["TopMetal1", 962.480, 1694.760], ["TopMetal1", 962.480, 1754.760], ["TopMetal1", 962.480, 1814.760], ["TopMetal1", 962.480, 1874.760], ["TopMetal1", 962.480, 1934.760], ["TopMetal1", 962.480, 1994.760], ["TopMetal1", 1012.880, 14.760], ["TopMetal1", 1012.880, 74.760], ["TopMetal1", 1012.880, 134.760], ["TopMetal1", 1012.880, 194.760], ["TopMetal1", 1012.880, 254.760], ["TopMetal1", 1012.880, 314.760], ["TopMetal1", 1012.880, 374.760], ["TopMetal1", 1012.880, 434.760], ["TopMetal1", 1012.880, 494.760], ["TopMetal1", 1012.880, 554.760], ["TopMetal1", 1012.880, 614.760], ["TopMetal1", 1012.880, 674.760], ["TopMetal1", 1012.880, 734.760], ["TopMetal1", 1012.880, 794.760], ["TopMetal1", 1012.880, 854.760], ["TopMetal1", 1012.880, 914.760], ["TopMetal1", 1012.880, 974.760], ["TopMetal1", 1012.880, 1034.760], ["TopMetal1", 1012.880, 1094.760], ["TopMetal1", 1012.880, 1154.760], ["TopMetal1", 1012.880, 1214.760], ["TopMetal1", 1012.880, 1274.760], ["TopMetal1", 1012.880, 1334.760], ["TopMetal1", 1012.880, 1394.760], ["TopMetal1", 1012.880, 1454.760], ["TopMetal1", 1012.880, 1514.760], ["TopMetal1", 1012.880, 1574.760], ["TopMetal1", 1012.880, 1634.760], ["TopMetal1", 1012.880, 1694.760], ["TopMetal1", 1012.880, 1754.760], ["TopMetal1", 1012.880, 1814.760], ["TopMetal1", 1012.880, 1874.760], ["TopMetal1", 1012.880, 1934.760], ["TopMetal1", 1012.880, 1994.760]]
sources.VSS = [["TopMetal1", 30.080, 44.760], ["TopMetal1", 30.080, 104.760], ["TopMetal1", 30.080, 164.760], ["TopMetal1", 30.080, 224.760], ["TopMetal1", 30.080, 284.760], ["TopMetal1", 30.080, 344.760], ["TopMetal1", 30.080, 404.760], ["TopMetal1", 30.080, 464.760], ["TopMetal1", 30.080, 524.760], ["TopMetal1", 30.080, 584.760], ["TopMetal1", 30.080, 644.760], ["TopMetal1", 30.080, 704.760], ["TopMetal1", 30.080, 764.760], ["TopMetal1", 30.080, 824.760], ["TopMetal1", 30.080, 884.760], ["TopMetal1", 30.080, 944.760], ["TopMetal1", 30.080, 1004.760], ["TopMetal1", 30.080, 1064.760], ["TopMetal1", 30.080, 1124.760], ["TopMetal1", 30.080, 1184.760], ["TopMetal1", 30.080, 1244.760], ["TopMetal1", 30.080, 1304.760], ["TopMetal1", 30.080, 1364.760], ["TopMetal1", 30.080, 1424.760], ["TopMetal1", 30.080, 1484.760], ["TopMetal1", 30.080, 1544.760], ["TopMetal1", 30.080, 1604.760], ["TopMetal1", 30.080, 1664.760], ["TopMetal1", 30.080, 1724.760], ["TopMetal1", 30.080, 1784.760], ["TopMetal1", 30.080, 1844.760], ["TopMetal1", 30.080, 1904.760], ["TopMetal1", 30.080, 1964.760], ["TopMetal1", 30.080, 2024.760], ["TopMetal1", 80.480, 44.760], ["TopMetal1", 80.480, 104.760], ["TopMetal1", 80.480, 164.760], ["TopMetal1", 80.480, 224.760], ["TopMetal1", 80.480, 284.760], ["TopMetal1", 80.480, 344.760], ["TopMetal1", 80.480, 404.760], ["TopMetal1", 80.480, 464.760], ["TopMetal1", 80.480, 524.760], ["TopMetal1", 80.480, 584.760], ["TopMetal1", 80.480, 644.760], ["TopMetal1", 80.480, 704.760], ["TopMetal1", 80.480, 764.760], ["TopMetal1", 80.480, 824.760], ["TopMetal1", 80.480, 884.760], ["TopMetal1", 80.480, 944.760], ["TopMetal1", 80.480, 1004.760], ["TopMetal1", 80.480, 1064.760], ["TopMetal1", 80.480, 1124.760], ["TopMetal1", 80.480, 1184.760], ["TopMetal1", 80.480, 1244.760], ["TopMetal1", 80.480, 1304.760], ["TopMetal1", 80.480, 1364.760], ["TopMetal1", 80.480, 1424.760], ["TopMetal1", 80.480, 1484.760], ["TopMetal1", 80.480, 1544.760], ["TopMetal1", 80.480, 1604.760], ["TopMetal1", 80.480, 1664.760], ["TopMetal1", 80.480, 1724.760], ["TopMetal1", 80.480, 1784.760], ["TopMetal1", 80.480, 1844.760], ["TopMetal1", 80.480, 1904.760], ["TopMetal1", 80.480, 1964.760], ["TopMetal1", 80.480, 2024.760], ["TopMetal1", 130.880, 44.760], ["TopMetal1", 130.880, 104.760], ["TopMetal1", 130.880, 164.760], ["TopMetal1", 130.880, 224.760], ["TopMetal1", 130.880, 284.760], ["TopMetal1", 130.880, 344.760], ["TopMetal1", 130.880, 404.760], ["TopMetal1", 130.880, 464.760], ["TopMetal1", 130.880, 524.760], ["TopMetal1", 130.880, 584.760], ["TopMetal1", 130.880, 644.760], ["TopMetal1", 130.880, 704.760], ["TopMetal1", 130.880, 764.760], ["TopMetal1", 130.880, 824.760], ["TopMetal1", 130.880, 884.760], ["TopMetal1", 130.880, 944.760], ["TopMetal1", 130.880, 1004.760], ["TopMetal1", 130.880, 1064.760], ["TopMetal1", 130.880, 1124.760], ["TopMetal1", 130.880, 1184.760], ["TopMetal1", 130.880, 1244.760], ["TopMetal1", 130.880, 1304.760], ["TopMetal1", 130.880, 1364.760], ["TopMetal1", 130.880, 1424.760], ["TopMetal1", 130.880, 1484.760], ["TopMetal1", 130.880, 1544.760], ["TopMetal1", 130.880, 1604.760], ["TopMetal1", 130.880, 1664.760], ["TopMetal1", 130.880, 1724.760], ["TopMetal1", 130.880, 1784.760], ["TopMetal1", 130.880, 1844.760], ["TopMetal1", 130.880, 1904.760], ["TopMetal1", 130.880, 1964.760], ["TopMetal1", 130.880, 2024.760], ["TopMetal1", 181.280, 44.760], ["TopMetal1", 181.280, 104.760], ["TopMetal1", 181.280, 164.760], ["TopMetal1", 181.280, 224.760], ["TopMetal1", 181.280, 284.760], ["TopMetal1", 181.280, 344.760], ["TopMetal1", 181.280, 404.760], ["TopMetal1", 181.280, 464.760], ["TopMetal1", 181.280, 524.760], ["TopMetal1", 181.280, 584.760], ["TopMetal1", 181.280, 644.760], ["TopMetal1", 181.280, 704.760], ["TopMetal1", 181.280, 764.760], ["TopMetal1", 181.280, 824.760], ["TopMetal1", 181.280, 884.760], ["TopMetal1", 181.280, 944.760], ["TopMetal1", 181.280, 1004.760], ["TopMetal1", 181.280, 1064.760], ["TopMetal1", 181.280, 1124.760], ["TopMetal1", 181.280, 1184.760], ["TopMetal1", 181.280, 1244.760], ["TopMetal1", 181.280, 1304.760], ["TopMetal1", 181.280, 1364.760], ["TopMetal1", 181.280, 1424.760], ["TopMetal1", 181.280, 1484.760], ["TopMetal1", 181.280, 1544.760], ["TopMetal1", 181.280, 1604.760], ["TopMetal1", 181.280, 1664.760], ["TopMetal1", 181.280, 1724.760], ["TopMetal1", 181.280, 1784.760], ["TopMetal1", 181.280, 1844.760], ["TopMetal1", 181.280, 1904.760], ["TopMetal1", 181.280, 1964.760], ["TopMetal1", 181.280, 2024.760], ["TopMetal1", 231.680, 44.760], ["TopMetal1", 231.680, 104.760], ["TopMetal1", 231.680, 164.760], ["TopMetal1", 231.680, 224.760], ["TopMetal1", 231.680, 284.760], ["TopMetal1", 231.680, 344.760], ["TopMetal1", 231.680, 404.760], ["TopMetal1", 231.680, 464.760], ["TopMetal1", 231.680, 524.760], ["TopMetal1", 231.680, 584.760], ["TopMetal1", 231.680, 644.760], ["TopMetal1", 231.680, 704.760], ["TopMetal1", 231.680, 764.760], ["TopMetal1", 231.680, 824.760], ["TopMetal1", 231.680, 884.760], ["TopMetal1", 231.680, 944.760], ["TopMetal1", 231.680, 1004.760], ["TopMetal1", 231.680, 1064.760], ["TopMetal1", 231.680, 1124.760], ["TopMetal1", 231.680, 1184.760], ["TopMetal1", 231.680, 1244.760], ["TopMetal1", 231.680, 1304.760], ["TopMetal1", 231.680, 1364.760], ["TopMetal1", 231.680, 1424.760], ["TopMetal1", 231.680, 1484.760], ["TopMetal1", 231.680, 1544.760], ["TopMetal1", 231.680, 1604.760], ["TopMetal1", 231.680, 1664.760], ["TopMetal1", 231.680, 1724.760], ["TopMetal1", 231.680, 1784.760], ["TopMetal1", 231.680, 1844.760], ["TopMetal1", 231.680, 1904.760], ["TopMetal1", 231.680, 1964.760], ["TopMetal1", 231.680, 2024.760], ["TopMetal1", 282.080, 44.760], ["TopMetal1", 282.080, 104.760], ["TopMetal1", 282.080, 164.760], ["TopMetal1", 282.080, 224.760], ["TopMetal1", 282.080, 284.760], ["TopMetal1", 282.080, 344.760], ["TopMetal1", 282.080, 404.760], ["TopMetal1", 282.080, 464.760], ["TopMetal1", 282.080, 524.760], ["TopMetal1", 282.080, 584.760], ["TopMetal1", 282.080, 644.760], ["TopMetal1", 282.080, 704.760], ["TopMetal1", 282.080, 764.760], ["TopMetal1", 282.080, 824.760], ["TopMetal1", 282.080, 884.760], ["TopMetal1", 282.080, 944.760], ["TopMetal1", 282.080, 1004.760], ["TopMetal1", 282.080, 1064.760], ["TopMetal1", 282.080, 1124.760], ["TopMetal1", 282.080, 1184.760], ["TopMetal1", 282.080, 1244.760], ["TopMetal1", 282.080, 1304.760], ["TopMetal1", 282.080, 1364.760], ["TopMetal1", 282.080, 1424.760], ["TopMetal1", 282.080, 1484.760], ["TopMetal1", 282.080, 1544.760], ["TopMetal1", 282.080, 1604.760], ["TopMetal1", 282.080, 1664.760], ["TopMetal1", 282.080, 1724.760], ["TopMetal1", 282.080, 1784.760], ["TopMetal1", 282.080, 1844.760], ["TopMetal1", 282.080, 1904.760], ["TopMetal1", 282.080, 1964.760], ["TopMetal1", 282.080, 2024.760], ["TopMetal1", 332.480, 44.760], ["TopMetal1", 332.480, 104.760], ["TopMetal1", 332.480, 164.760], ["TopMetal1", 332.480, 224.760], ["TopMetal1", 332.480, 284.760], ["TopMetal1", 332.480, 344.760], ["TopMetal1", 332.480, 404.760], ["TopMetal1", 332.480, 464.760], ["TopMetal1", 332.480, 524.760], ["TopMetal1", 332.480, 584.760], ["TopMetal1", 332.480, 644.760], ["TopMetal1", 332.480, 704.760], ["TopMetal1", 332.480, 764.760], ["TopMetal1", 332.480, 824.760], ["TopMetal1", 332.480, 884.760], ["TopMetal1", 332.480, 944.760], ["TopMetal1", 332.480, 1004.760], ["TopMetal1", 332.480, 1064.760], ["TopMetal1", 332.480, 1124.760], ["TopMetal1", 332.480, 1184.760], ["TopMetal1", 332.480, 1244.760], ["TopMetal1", 332.480, 1304.760], ["TopMetal1", 332.480, 1364.760], ["TopMetal1", 332.480, 1424.760], ["TopMetal1", 332.480, 1484.760], ["TopMetal1", 332.480, 1544.760], ["TopMetal1", 332.480, 1604.760], ["TopMetal1", 332.480, 1664.760], ["TopMetal1", 332.480, 1724.760], ["TopMetal1", 332.480, 1784.760], ["TopMetal1", 332.480, 1844.760], ["TopMetal1", 332.480, 1904.760], ["TopMetal1", 332.480, 1964.760], ["TopMetal1", 332.480, 2024.760], ["TopMetal1", 382.880, 44.760], ["TopMetal1", 382.880, 104.760], ["TopMetal1", 382.880, 164.760], ["TopMetal1", 382.880, 224.760], ["TopMetal1", 382.880, 284.760], ["TopMetal1", 382.880, 344.760], ["TopMetal1", 382.880, 404.760], ["TopMetal1", 382.880, 464.760], ["TopMetal1", 382.880, 524.760], ["TopMetal1", 382.880, 584.760], ["TopMetal1", 382.880, 644.760], ["TopMetal1", 382.880, 704.760], ["TopMetal1", 382.880, 764.760], ["TopMetal1", 382.880, 824.760], ["TopMetal1", 382.880, 884.760], ["TopMetal1", 382.880, 944.760], ["TopMetal1", 382.880, 1004.760], ["TopMetal1", 382.880, 1064.760], ["TopMetal1", 382.880, 1124.760], ["TopMetal1", 382.880, 1184.760], ["TopMetal1", 382.880, 1244.760], ["TopMetal1", 382.880, 1304.760], ["TopMetal1", 382.880, 1364.760], ["TopMetal1", 382.880, 1424.760], ["TopMetal1", 382.880, 1484.760], ["TopMetal1", 382.880, 1544.760], ["TopMetal1", 382.880, 1604.760], ["TopMetal1", 382.880, 1664.760], ["TopMetal1", 382.880, 1724.760], ["TopMetal1", 382.880, 1784.760], ["TopMetal1", 382.880, 1844.760], ["TopMetal1", 382.880, 1904.760], ["TopMetal1", 382.880, 1964.760], ["TopMetal1", 382.880, 2024.760], ["TopMetal1", 433.280, 44.760], ["TopMetal1", 433.280, 104.760], ["TopMetal1", 433.280, 164.760], ["TopMetal1", 433.280, 224.760], ["TopMetal1", 433.280, 284.760], ["TopMetal1", 433.280, 344.760], ["TopMetal1", 433.280, 404.760], ["TopMetal1", 433.280, 464.760], ["TopMetal1", 433.280, 524.760], ["TopMetal1", 433.280, 584.760], ["TopMetal1", 433.280, 644.760], ["TopMetal1", 433.280, 704.760], ["TopMetal1", 433.280, 764.760], ["TopMetal1", 433.280, 824.760], ["TopMetal1", 433.280, 884.760], ["TopMetal1", 433.280, 944.760], ["TopMetal1", 433.280, 1004.760], ["TopMetal1", 433.280, 1064.760], ["TopMetal1", 433.280, 1124.760], ["TopMetal1", 433.280, 1184.760], ["TopMetal1", 433.280, 1244.760], ["TopMetal1", 433.280, 1304.760], ["TopMetal1", 433.280, 1364.760], ["TopMetal1", 433.280, 1424.760], ["TopMetal1", 433.280, 1484.760], ["TopMetal1", 433.280, 1544.760], ["TopMetal1", 433.280, 1604.760], ["TopMetal1", 433.280, 1664.760], ["TopMetal1", 433.280, 1724.760], ["TopMetal1", 433.280, 1784.760], ["TopMetal1", 433.280, 1844.760], ["TopMetal1", 433.280, 1904.760], ["TopMetal1", 433.280, 1964.760], ["TopMetal1", 433.280, 2024.760], ["TopMetal1", 483.680, 44.760], ["TopMetal1", 483.680, 104.760], ["TopMetal1", 483.680, 164.760], ["TopMetal1", 483.680, 224.760], ["TopMetal1", 483.680, 284.760], ["TopMetal1", 483.680, 344.760], ["TopMetal1", 483.680, 404.760], ["TopMetal1", 483.680, 464.760], ["TopMetal1", 483.680, 524.760], ["TopMetal1", 483.680, 584.760], ["TopMetal1", 483.680, 644.760], ["TopMetal1", 483.680, 704.760], ["TopMetal1", 483.680, 764.760], ["TopMetal1", 483.680, 824.760], ["TopMetal1", 483.680, 884.760], ["TopMetal1", 483.680, 944.760], ["TopMetal1", 483.680, 1004.760], ["TopMetal1", 483.680, 1064.760], ["TopMetal1", 483.680, 1124.760], ["TopMetal1", 483.680, 1184.760], ["TopMetal1", 483.680, 1244.760], ["TopMetal1", 483.680, 1304.760], ["TopMetal1", 483.680, 1364.760], ["TopMetal1", 483.680, 1424.760], ["TopMetal1", 483.680, 1484.760], ["TopMetal1", 483.680, 1544.760], ["TopMetal1", 483.680, 1604.760], ["TopMetal1", 483.680, 1664.760], ["TopMetal1", 483.680, 1724.760], ["TopMetal1", 483.680, 1784.760], ["TopMetal1", 483.680, 1844.760], ["TopMetal1", 483.680, 1904.760], ["TopMetal1", 483.680, 1964.760], ["TopMetal1", 483.680, 2024.760], ["TopMetal1", 534.080, 44.760], ["TopMetal1", 534.080, 104.760], ["TopMetal1", 534.080, 164.760], ["TopMetal1", 534.080, 224.760], ["TopMetal1", 534.080, 284.760], ["TopMetal1", 534.080, 344.760], ["TopMetal1", 534.080, 404.760], ["TopMetal1", 534.080, 464.760], ["TopMetal1", 534.080, 524.760], ["TopMetal1", 534.080, 584.760], ["TopMetal1", 534.080, 644.760], ["TopMetal1", 534.080, 704.760], ["TopMetal1", 534.080, 764.760], ["TopMetal1", 534.080, 824.760], ["TopMetal1", 534.080, 884.760], ["TopMetal1", 534.080, 944.760], ["TopMetal1", 534.080, 1004.760], ["TopMetal1", 534.080, 1064.760], ["TopMetal1", 534.080, 1124.760], ["TopMetal1", 534.080, 1184.760], ["TopMetal1", 534.080, 1244.760], ["TopMetal1", 534.080, 1304.760], ["TopMetal1", 534.080, 1364.760], ["TopMetal1", 534.080, 1424.760], ["TopMetal1", 534.080, 1484.760], ["TopMetal1", 534.080, 1544.760], ["TopMetal1", 534.080, 1604.760], ["TopMetal1", 534.080, 1664.760], ["TopMetal1", 534.080, 1724.760], ["TopMetal1", 534.080, 1784.760], ["TopMetal1", 534.080, 1844.760], ["TopMetal1", 534.080, 1904.760], ["TopMetal1", 534.080, 1964.760], ["TopMetal1", 534.080, 2024.760], ["TopMetal1", 584.480, 44.760], ["TopMetal1", 584.480, 104.760], ["TopMetal1", 584.480, 164.760], ["TopMetal1", 584.480, 224.760], ["TopMetal1", 584.480, 284.760], ["TopMetal1", 584.480, 344.760], ["TopMetal1", 584.480, 404.760], ["TopMetal1", 584.480, 464.760], ["TopMetal1", 584.480, 524.760], ["TopMetal1", 584.480, 584.760], ["TopMetal1", 584.480, 644.760], ["TopMetal1", 584.480, 704.760], ["TopMetal1", 584.480, 764.760], ["TopMetal1", 584.480, 824.760], ["TopMetal1", 584.480, 884.760], ["TopMetal1", 584.480, 944.760], ["TopMetal1", 584.480, 1004.760], ["TopMetal1", 584.480, 1064.760], ["TopMetal1", 584.480, 1124.760], ["TopMetal1", 584.480, 1184.760], ["TopMetal1", 584.480, 1244.760], ["TopMetal1", 584.480, 1304.760], ["TopMetal1", 584.480, 1364.760], ["TopMetal1", 584.480, 1424.760], ["TopMetal1", 584.480, 1484.760], ["TopMetal1", 584.480, 1544.760], ["TopMetal1", 584.480, 1604.760], ["TopMetal1", 584.480, 1664.760], ["TopMetal1", 584.480, 1724.760], ["TopMetal1", 584.480, 1784.760], ["TopMetal1", 584.480, 1844.760], ["TopMetal1", 584.480, 1904.760], ["TopMetal1", 584.480, 1964.760], ["TopMetal1", 584.480, 2024.760], ["TopMetal1", 634.880, 44.760], ["TopMetal1", 634.880, 104.760], ["TopMetal1", 634.880, 164.760], ["TopMetal1", 634.880, 224.760], ["TopMetal1", 634.880, 284.760], ["TopMetal1", 634.880, 344.760], ["TopMetal1", 634.880, 404.760], ["TopMetal1", 634.880, 464.760], ["TopMetal1", 634.880, 524.760], ["TopMetal1", 634.880, 584.760], ["TopMetal1", 634.880, 644.760], ["TopMetal1", 634.880, 704.760], ["TopMetal1", 634.880, 764.760], ["TopMetal1", 634.880, 824.760], ["TopMetal1", 634.880, 884.760], ["TopMetal1", 634.880, 944.760], ["TopMetal1", 634.880, 1004.760], ["TopMetal1", 634.880, 1064.760], ["TopMetal1", 634.880, 1124.760], ["TopMetal1", 634.880, 1184.760], ["TopMetal1", 634.880, 1244.760], ["TopMetal1", 634.880, 1304.760], ["TopMetal1", 634.880, 1364.760], ["TopMetal1", 634.880, 1424.760], ["TopMetal1", 634.880, 1484.760], ["TopMetal1", 634.880, 1544.760], ["TopMetal1", 634.880, 1604.760], ["TopMetal1", 634.880, 1664.760], ["TopMetal1", 634.880, 1724.760], ["TopMetal1", 634.880, 1784.760], ["TopMetal1", 634.880, 1844.760], ["TopMetal1", 634.880, 1904.760], ["TopMetal1", 634.880, 1964.760], ["TopMetal1", 634.880, 2024.760], ["TopMetal1", 685.280, 44.760], ["TopMetal1", 685.280, 104.760], ["TopMetal1", 685.280, 164.760], ["TopMetal1", 685.280, 224.760], ["TopMetal1", 685.280, 284.760], ["TopMetal1", 685.280, 344.760], ["TopMetal1", 685.280, 404.760], ["TopMetal1", 685.280, 464.760], ["TopMetal1", 685.280, 524.760], ["TopMetal1", 685.280, 584.760], ["TopMetal1", 685.280, 644.760], ["TopMetal1", 685.280, 704.760], ["TopMetal1", 685.280, 764.760], ["TopMetal1", 685.280, 824.760], ["TopMetal1", 685.280, 884.760], ["TopMetal1", 685.280, 944.760], ["TopMetal1", 685.280, 1004.760], ["TopMetal1", 685.280, 1064.760], ["TopMetal1", 685.280, 1124.760], ["TopMetal1", 685.280, 1184.760], ["TopMetal1", 685.280, 1244.760], ["TopMetal1", 685.280, 1304.760], ["TopMetal1", 685.280, 1364.760], ["TopMetal1", 685.280, 1424.760], ["TopMetal1", 685.280, 1484.760], ["TopMetal1", 685.280, 1544.760], ["TopMetal1", 685.280, 1604.760], ["TopMetal1", 685.280, 1664.760], ["TopMetal1", 685.280, 1724.760], ["TopMetal1", 685.280, 1784.760], ["TopMetal1", 685.280, 1844.760], ["TopMetal1", 685.280, 1904.760], ["TopMetal1", 685.280, 1964.760], ["TopMetal1", 685.280, 2024.760], ["TopMetal1", 735.680, 44.760], ["TopMetal1", 735.680, 104.760], ["TopMetal1", 735.680, 164.760], ["TopMetal1", 735.680, 224.760], ["TopMetal1", 735.680, 284.760], ["TopMetal1", 735.680, 344.760], ["TopMetal1", 735.680, 404.760], ["TopMetal1", 735.680, 464.760], ["TopMetal1", 735.680, 524.760], ["TopMetal1", 735.680, 584.760], ["TopMetal1", 735.680, 644.760], ["TopMetal1", 735.680, 704.760], ["TopMetal1", 735.680, 764.760], ["TopMetal1", 735.680, 824.760], ["TopMetal1", 735.680, 884.760], ["TopMetal1", 735.680, 944.760], ["TopMetal1", 735.680, 1004.760], ["TopMetal1", 735.680, 1064.760], ["TopMetal1", 735.680, 1124.760], ["TopMetal1", 735.680, 1184.760], ["TopMetal1", 735.680, 1244.760], ["TopMetal1", 735.680, 1304.760], ["TopMetal1", 735.680, 1364.760], ["TopMetal1", 735.680, 1424.760], ["TopMetal1", 735.680, 1484.760], ["TopMetal1", 735.680, 1544.760], ["TopMetal1", 735.680, 1604.760], ["TopMetal1", 735.680, 1664.760], ["TopMetal1", 735.680, 1724.760], ["TopMetal1", 735.680, 1784.760], ["TopMetal1", 735.680, 1844.760], ["TopMetal1", 735.680, 1904.760], ["TopMetal1", 735.680, 1964.760], ["TopMetal1", 735.680, 2024.760], ["TopMetal1", 786.080, 44.760], ["TopMetal1", 786.080, 104.760], ["TopMetal1", 786.080, 164.760], ["TopMetal1", 786.080, 224.760], ["TopMetal1", 786.080, 284.760], ["TopMetal1", 786.080, 344.760], ["TopMetal1", 786.080, 404.760], ["TopMetal1", 786.080, 464.760], ["TopMetal1", 786.080, 524.760], ["TopMetal1", 786.080, 584.760], ["TopMetal1", 786.080, 644.760], ["TopMetal1", 786.080, 704.760], ["TopMetal1", 786.080, 764.760], ["TopMetal1", 786.080, 824.760], ["TopMetal1", 786.080, 884.760], ["TopMetal1", 786.080, 944.760], ["TopMetal1", 786.080, 1004.760], ["TopMetal1", 786.080, 1064.760], ["TopMetal1", 786.080, 1124.760], ["TopMetal1", 786.080, 1184.760], ["TopMetal1", 786.080, 1244.760], ["TopMetal1", 786.080, 1304.760], ["TopMetal1", 786.080, 1364.760], ["TopMetal1", 786.080, 1424.760], ["TopMetal1", 786.080, 1484.760], ["TopMetal1", 786.080, 1544.760], ["TopMetal1", 786.080, 1604.760], ["TopMetal1", 786.080, 1664.760], ["TopMetal1", 786.080, 1724.760], ["TopMetal1", 786.080, 1784.760], ["TopMetal1", 786.080, 1844.760], ["TopMetal1", 786.080, 1904.760], ["TopMetal1", 786.080, 1964.760], ["TopMetal1", 786.080, 2024.760], ["TopMetal1", 836.480, 44.760], ["TopMetal1", 836.480, 104.760], ["TopMetal1", 836.480, 164.760], ["TopMetal1", 836.480, 224.760], ["TopMetal1", 836.480, 284.760], ["TopMetal1", 836.480, 344.760], ["TopMetal1", 836.480, 404.760], ["TopMetal1", 836.480, 464.760], ["TopMetal1", 836.480, 524.760], ["TopMetal1", 836.480, 584.760], ["TopMetal1", 836.480, 644.760], ["TopMetal1", 836.480, 704.760], ["TopMetal1", 836.480, 764.760], ["TopMetal1", 836.480, 824.760], ["TopMetal1", 836.480, 884.760], ["TopMetal1", 836.480, 944.760], ["TopMetal1", 836.480, 1004.760], ["TopMetal1", 836.480, 1064.760], ["TopMetal1", 836.480, 1124.760], ["TopMetal1", 836.480, 1184.760], ["TopMetal1", 836.480, 1244.760], ["TopMetal1", 836.480, 1304.760], ["TopMetal1", 836.480, 1364.760], ["TopMetal1", 836.480, 1424.760], ["TopMetal1", 836.480, 1484.760], ["TopMetal1", 836.480, 1544.760], ["TopMetal1", 836.480, 1604.760], ["TopMetal1", 836.480, 1664.760], ["TopMetal1", 836.480, 1724.760], ["TopMetal1", 836.480, 1784.760], ["TopMetal1", 836.480, 1844.760], ["TopMetal1", 836.480, 1904.760], ["TopMetal1", 836.480, 1964.760], ["TopMetal1", 836.480, 2024.760], ["TopMetal1", 886.880, 44.760], ["TopMetal1", 886.880, 104.760], ["TopMetal1", 886.880, 164.760], ["TopMetal1", 886.880, 224.760], ["TopMetal1", 886.880, 284.760], ["TopMetal1", 886.880, 344.760], ["TopMetal1", 886.880, 404.760], ["TopMetal1", 886.880, 464.760], ["TopMetal1", 886.880, 524.760], ["TopMetal1", 886.880, 584.760], ["TopMetal1", 886.880, 644.760], ["TopMetal1", 886.880, 704.760], ["TopMetal1", 886.880, 764.760], ["TopMetal1", 886.880, 824.760], ["TopMetal1", 886.880, 884.760], ["TopMetal1", 886.880, 944.760], ["TopMetal1", 886.880, 1004.760], ["TopMetal1", 886.880, 1064.760], ["TopMetal1", 886.880, 1124.760], ["TopMetal1", 886.880, 1184.760], ["TopMetal1", 886.880, 1244.760], ["TopMetal1", 886.880, 1304.760], ["TopMetal1", 886.880, 1364.760], ["TopMetal1", 886.880, 1424.760], ["TopMetal1", 886.880, 1484.760], ["TopMetal1", 886.880, 1544.760], ["TopMetal1", 886.880, 1604.760], ["TopMetal1", 886.880, 1664.760], ["TopMetal1", 886.880, 1724.760], ["TopMetal1", 886.880, 1784.760], ["TopMetal1", 886.880, 1844.760], ["TopMetal1", 886.880, 1904.760], ["TopMetal1", 886.880, 1964.760], ["TopMetal1", 886.880, 2024.760], ["TopMetal1", 937.280, 44.760], ["TopMetal1", 937.280, 104.760], ["TopMetal1", 937.280, 164.760], ["TopMetal1", 937.280, 224.760], ["TopMetal1", 937.280, 284.760], ["TopMetal1", 937.280, 344.760], ["TopMetal1", 937.280, 404.760], ["TopMetal1", 937.280, 464.760], ["TopMetal1", 937.280, 524.760], ["TopMetal1", 937.280, 584.760], ["TopMetal1", 937.280, 644.760], ["TopMetal1", 937.280, 704.760], ["TopMetal1", 937.280, 764.760], ["TopMetal1", 937.280, 824.760], ["TopMetal1", 937.280, 884.760], ["TopMetal1", 937.280, 944.760], ["TopMetal1", 937.280, 1004.760], ["TopMetal1", 937.280, 1064.760], ["TopMetal1", 937.280, 1124.760], ["TopMetal1", 937.280, 1184.760], ["TopMetal1", 937.280, 1244.760], ["TopMetal1", 937.280, 1304.760], ["TopMetal1", 937.280, 1364.760], ["TopMetal1", 937.280, 1424.760], ["TopMetal1", 937.280, 1484.760], ["TopMetal1", 937.280, 1544.760], ["TopMetal1", 937.280, 1604.760], ["TopMetal1", 937.280, 1664.760], ["TopMetal1", 937.280, 1724.760], ["TopMetal1", 937.280, 1784.760], ["TopMetal1", 937.280, 1844.760], ["TopMetal1", 937.280, 1904.760], ["TopMetal1", 937.280, 1964.760], ["TopMetal1", 937.280, 2024.760], ["TopMetal1", 987.680, 44.760], ["TopMetal1", 987.680, 104.760], ["TopMetal1", 987.680, 164.760], ["TopMetal1", 987.680, 224.760], ["TopMetal1", 987.680, 284.760], ["TopMetal1", 987.680, 344.760], ["TopMetal1", 987.680, 404.760], ["TopMetal1", 987.680, 464.760], ["TopMetal1", 987.680, 524.760], ["TopMetal1", 987.680, 584.760], ["TopMetal1", 987.680, 644.760], ["TopMetal1", 987.680, 704.760], ["TopMetal1", 987.680, 764.760], ["TopMetal1", 987.680, 824.760], ["TopMetal1", 987.680, 884.760], ["TopMetal1", 987.680, 944.760], ["TopMetal1", 987.680, 1004.760], ["TopMetal1", 987.680, 1064.760], ["TopMetal1", 987.680, 1124.760], ["TopMetal1", 987.680, 1184.760], ["TopMetal1", 987.680, 1244.760], ["TopMetal1", 987.680, 1304.760], ["TopMetal1", 987.680, 1364.760], ["TopMetal1", 987.680, 1424.760], ["TopMetal1", 987.680, 1484.760], ["TopMetal1", 987.680, 1544.760], ["TopMetal1", 987.680, 1604.760], ["TopMetal1", 987.680, 1664.760], ["TopMetal1", 987.680, 1724.760], ["TopMetal1", 987.680, 1784.760], ["TopMetal1", 987.680, 1844.760], ["TopMetal1", 987.680, 1904.760], ["TopMetal1", 987.680, 1964.760], ["TopMetal1", 987.680, 2024.760]]

# Check the slice's feedthroughs and reset state at its own pins
[[extra_bench]]
top = "aa_slice_feed_tb"
files = ["tb/tb_fault_pkg.sv", "tb/aa_slice_feed_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
