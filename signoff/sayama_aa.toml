include = ["signoff/sayama_aa.limits.toml", "signoff/sayama_aa.common.toml"]
design = "design.json"

[files]
synth = "build/synth/sayama_aa/sayama_aa.v"
def = "build/sayama_aa/final/sayama_aa.def"
gds = "build/sayama_aa/final/sayama_aa.gds"

[[mode]]
name = "func"
sdc = ["constraints/sayama_aa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sayama_aa_shift.sdc"]

# the hardened slice, four copies
[[macro]]
name = "aa_slice"
lef = "build/aa_slice/views/aa_slice.lef"
gds = "build/aa_slice/final/aa_slice.gds"
lib = { slow = "build/aa_slice/views/aa_slice_slow.lib", typical = "build/aa_slice/views/aa_slice_typ.lib", fast = "build/aa_slice/views/aa_slice_fast.lib" }
report = "build/signoff/aa_slice/report.json"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata"]
reason = "a write clears the counters that its byte strobes select, whatever its data"
