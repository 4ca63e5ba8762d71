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
names = ["s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]",
         "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]",
         "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
         "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
         "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "a write clears the counters that its byte strobes select, whatever its data, and only the interrupt registers read bits 2:0"

# interrupt output, a register port's output on axi_clk
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 8.4]
load_ff = 10
