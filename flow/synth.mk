# Synthesis and equivalence of both levels

SYNTH_DIR ?= build/synth
EQUIV_DIR ?= $(abspath $(realpath build))/eq
RTL_SOURCES ?= $(sort $(wildcard rtl/*.v))
SLICE_SDC := constraints/aa_slice_func.sdc
TOP_SDC := constraints/sayama_aa_func.sdc

.PHONY: synth synth-slice synth-top equiv eq-slice eq-top eq-placed-slice

# Inputs of each synthesis run, compared by content through stamps
STAMP_INPUTS_synth-slice := $(RTL_SOURCES) $(SLICE_SDC) $(SYNTH_SCRIPT) tools/tools.mk
STAMP_INPUTS_synth-top := $(RTL_SOURCES) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk

synth: synth-slice synth-top
equiv: eq-slice eq-top

# Slice, a hardened partition of its own
synth-slice: $(SYNTH_DIR)/aa_slice/aa_slice.v

$(SYNTH_DIR)/aa_slice/aa_slice.v: $(STAMP_DIR)/synth-slice.sha
	@mkdir -p $(@D)
	@echo "synthesis: aa_slice"
	$(call SYNTH_LEVEL,aa_slice,$(@D),$(SLICE_SDC),,$(RTL_SOURCES))
	@cat $(@D)/counts.rpt

# Top, with the slices as black boxes
synth-top: $(SYNTH_DIR)/sayama_aa/sayama_aa.v

$(SYNTH_DIR)/sayama_aa/sayama_aa.v: $(STAMP_DIR)/synth-top.sha
	@mkdir -p $(@D)
	@echo "synthesis: sayama_aa, aa_slice as a black box"
	$(call SYNTH_LEVEL,sayama_aa,$(@D),$(TOP_SDC),aa_slice,$(RTL_SOURCES))
	@cat $(@D)/counts.rpt

# Equivalence of each netlist with its RTL
# The prover refuses paths through links, so it runs in the resolved build folder.
eq-slice: $(SYNTH_DIR)/aa_slice/aa_slice.v
	@echo "equivalence: aa_slice"
	rm -rf $(EQUIV_DIR)/aa_slice && mkdir -p $(EQUIV_DIR)/aa_slice/in
	$(call EQUIV_REFERENCE,aa_slice,$(EQUIV_DIR)/aa_slice/in/reference.v,,$(RTL_SOURCES))
	$(call EQUIV_NETLIST,$<,$(EQUIV_DIR)/aa_slice/in/netlist.v)
	cp -r $(SYNTH_DIR)/aa_slice/stages $(EQUIV_DIR)/aa_slice/in/stages
	$(call EQUIV_JOB,aa_slice,clk,$(EQUIV_DIR)/aa_slice/job.yaml)
	$(call EQUIV_RUN,$(EQUIV_DIR)/aa_slice)

eq-top: $(SYNTH_DIR)/sayama_aa/sayama_aa.v
	@echo "equivalence: sayama_aa, aa_slice compared at its pins"
	rm -rf $(EQUIV_DIR)/sayama_aa && mkdir -p $(EQUIV_DIR)/sayama_aa/in
	$(call EQUIV_REFERENCE,sayama_aa,$(EQUIV_DIR)/sayama_aa/in/reference.v,aa_slice,$(RTL_SOURCES))
	$(call EQUIV_NETLIST,$<,$(EQUIV_DIR)/sayama_aa/in/netlist.v)
	cp -r $(SYNTH_DIR)/sayama_aa/stages $(EQUIV_DIR)/sayama_aa/in/stages
	$(call EQUIV_JOB,sayama_aa,clk axi_clk,$(EQUIV_DIR)/sayama_aa/job.yaml)
	$(call EQUIV_RUN,$(EQUIV_DIR)/sayama_aa)

# Equivalence of the placed slice, the last netlist of the flow that CI runs
# Placement adds the scan chains, ties and repair buffers, so this netlist is proved against the
# RTL as well as the synthesized one. Its names are still synthesis's, so the same stages guide
# the proof.
PLACED_SLICE_DB ?= build/aa_slice/results/ihp-sg13g2/aa_slice/base/3_place.odb

eq-placed-slice: $(SYNTH_DIR)/aa_slice/aa_slice.v
	@echo "equivalence: aa_slice after placement"
	test -f $(PLACED_SLICE_DB)
	rm -rf $(EQUIV_DIR)/aa_slice_placed && mkdir -p $(EQUIV_DIR)/aa_slice_placed/in
	ODB_FILE=$(PLACED_SLICE_DB) VERILOG_FILE=$(EQUIV_DIR)/aa_slice_placed/placed.v \
	    $(LAYOUT_SCRIPT) flow/common/write_netlist.tcl
	$(call EQUIV_REFERENCE,aa_slice,$(EQUIV_DIR)/aa_slice_placed/in/reference.v,,$(RTL_SOURCES))
	$(call EQUIV_NETLIST,$(EQUIV_DIR)/aa_slice_placed/placed.v,$(EQUIV_DIR)/aa_slice_placed/in/netlist.v)
	cp -r $(SYNTH_DIR)/aa_slice/stages $(EQUIV_DIR)/aa_slice_placed/in/stages
	$(call EQUIV_JOB,aa_slice,clk,$(EQUIV_DIR)/aa_slice_placed/job.yaml)
	$(call EQUIV_RUN,$(EQUIV_DIR)/aa_slice_placed)
