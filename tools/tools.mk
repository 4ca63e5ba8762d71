# Tool commands

# Tools
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Layout runs the flow's OpenROAD steps in the router
LAYOUT_EXE := $(shell command -v $(LAYOUT_TOOL))

# Simulation
SIM_RUN := $(SIM_TOOL) sim

# Run a testbench top from a file list on one thread, with one top parameter set:
# $(call SIM_TOP,file list,top,parameter=value)
SIM_TOP = $(SIM_RUN) --threads 1 -f $(1) --top $(2) -G$(3)

# Slow-corner views for synthesis and equivalence
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# Synthesize one level: $(call SYNTH_LEVEL,top,out_dir,sdc,black_boxes,sources)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_LEVEL = nice -n 10 $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(addprefix -blackbox ,$(4)) $(5) \
	> $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; rm -f $(2)/$(1).v; exit 1; }

# Write the RTL reference without scan outputs: $(call EQUIV_REFERENCE,top,file,black_boxes,sources)
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(3)) \
	--remove-port scan_out --findings $(2).findings -o $(2) $(4)

# Copy a netlist with its scan outputs turned into wires: $(call EQUIV_NETLIST,netlist,copy)
EQUIV_NETLIST = perl -0777 -pe 's/^(module\s+\w+\s*\([^;]*?)\bscan_out\b\s*,?\s*/$$1/m; s/,\s*\)\s*;/);/; \
	s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;/$$1wire$$2 scan_out;/m' $(1) > $(2)

# Write the job and prove: $(call EQUIV_JOB,top,clocks,job) and $(call EQUIV_RUN,folder)
EQUIV_TEMPLATE := tools/equivalence.yaml.in
EQUIV_JOB = sed -e 's|@TOP@|$(1)|g' -e 's|@CLOCKS@|$(subst $(space),$(comma)$(space),$(strip $(2)))|' \
	-e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))|' $(EQUIV_TEMPLATE) > $(3)
EQUIV_RUN = cd $(1) && nice -n 10 $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	status=$$?; tail -5 $(1)/run.log; exit $$status
empty :=
space := $(empty) $(empty)
comma := ,

# Layout pictures and views
# The router's databases are not readable by OpenROAD, so layouts are passed as DEF and drawn
# by OpenROAD's viewer.
LAYOUT_VIEWER := $(shell command -v openroad)
LAYOUT_SCRIPT = $(LAYOUT_EXE) -exit -no_init -threads 1

# Project checks: scan shift simulation and flat timing
# The chain trace and flat timing run OpenROAD Tcl in the router, two threads at most.
SCAN_TRACE = $(LAYOUT_EXE) -exit -no_init -threads 2
SCAN_SIM = nice -n 10 $(SIM_RUN) -nospecify --timescale 1ns/10ps --threads 2
FLAT_TIMING_RUN = nice -n 10 $(LAYOUT_EXE) -exit -no_init -threads 2

# Slice layout options of the router
# The router's tree builder spends skew on setup unless it is bounded, so the bound from the
# slice's settings is passed as its own option.
LAYOUT_SLICE_ARGS = CTS_SKEW_ARGS='-max_skew $$(CTS_MAX_SKEW)'

# Four-state simulation of the project scripts (latency split, reset check)
export SIM4 := $(SIM_RUN)

# Top layout: the router's own options
# The router's tree builder spends skew on timing unless bounded, so the top's tree gets a limit.
export TOP_CTS_OPTIONS := -max_skew 0.15
# The router's command that gives nets their layers, for the top's clock trunk. Its estimates,
# repairs and both routers keep to it.
export TOP_NET_LAYERS := set_net_routing -layers
