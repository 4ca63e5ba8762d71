include = ["signoff/aa_slice.limits.toml", "signoff/aa_slice.common.toml"]

[files]
synth = "build/synth/aa_slice/aa_slice.v"
def = "build/aa_slice/final/aa_slice.def"
gds = "build/aa_slice/final/aa_slice.gds"
