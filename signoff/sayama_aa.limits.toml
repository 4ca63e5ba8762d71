# Sayama-AA top level
kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.4
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 16.8
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# fragment link, west edge
[[timing.port]]
name = "frag_*"
modes = ["func"]
input_ns = [0.0, 5.46]
output_ns = [0.0, 5.46]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

# pixel link, east edge
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

# register port, north edge
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 8.4]
output_ns = [0.0, 8.4]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# sustained workload of the testbench, resolve included
[[goal]]
figure = "bench_fragments_per_kcycle"
min = 900

# four slices of the outline above, three 19.68 um channels and the two strips:
# about 5,370 x 2,366 um, 2.27 to 1
[[goal]]
figure = "die_area_um2"
max = 12780000
