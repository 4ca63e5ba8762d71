# Release 1.2: the changed top of release 1.1 with metal and active fill, over the filled slices
include = ["signoff/sayama_aa.limits.toml", "signoff/sayama_aa_irq.toml", "signoff/sayama_aa.common.toml",
           "signoff/fill_goals.toml"]

[files]
synth = "build/eco/synth/sayama_aa.v"
def = "build/fill/sayama_aa/sayama_aa.def"
gds = "build/fill/sayama_aa/sayama_aa.gds"

# the filled slice, four copies, timed by the views that carry its wires' delays
[[macro]]
name = "aa_slice"
lef = "build/aa_slice/views/aa_slice.lef"
gds = "build/fill/aa_slice/aa_slice.gds"
lib = { slow = "build/views/aa_slice/aa_slice_slow.lib", typical = "build/views/aa_slice/aa_slice_typ.lib", fast = "build/views/aa_slice/aa_slice_fast.lib" }
report = "build/signoff/aa_slice_fill/report.json"

# The kit's density rules
# Sign-off's density input is the merged GDS with the four filled slices in it, so the top
# judges every layer over the whole die, TopMetal2 too.
[decks]
density = true

# What the fill must leave as it was
# The start is the changed top of release 1.1. The fill adds shapes only, so every port, pin,
# cell, connection, placement, clock-tree sink and signal wire must be as it was.
[frozen]
start = "build/eco/final/sayama_aa.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "fill adds shapes only"

