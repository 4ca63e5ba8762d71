# Release 1.2: the slice of release 1.0 with metal and active fill
include = ["signoff/aa_slice.limits.toml", "signoff/aa_slice.common.toml",
           "signoff/fill_goals.toml"]

[files]
synth = "build/synth/aa_slice/aa_slice.v"
def = "build/fill/aa_slice/aa_slice.def"
gds = "build/fill/aa_slice/aa_slice.gds"

# Density is judged on the top's merged GDS, by make density-top
# The slice leaves TopMetal2 to the top, whose straps and fill cover it over the slices, so the
# kit's global TopMetal2 rule fails on the slice's own GDS and on nothing else.

# What the fill must leave as it was
# The start is the routed slice of release 1.0. The fill adds shapes only, so every port, pin,
# cell, connection, placement, clock-tree sink and signal wire must be as it was.
[frozen]
start = "build/aa_slice/final/aa_slice.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "fill adds shapes only"

