# Sayama-AA slice, one hardened partition instantiated four times
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.4
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# outline for 52% utilization at the placed cell area of the throughput change
# (1,134,031 um2 placed, three SRAMs and halos about 372,000 um2): about 1,150 x 2,283 um
[[goal]]
figure = "die_area_um2"
max = 2640000
