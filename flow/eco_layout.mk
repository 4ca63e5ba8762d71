# Release 1.1: the error interrupt laid into the routed top of release 1.0

# The stage starts from the release's routed top and its sign-off parasitics, which it only
# reads. Each step saves its database and the list of what it changed in build/eco/layout, and
# runs again only when its scripts, its settings or an earlier step change.
ECO_LAYOUT := $(LAYOUT_BUILD)/eco/layout
ECO_FINAL := $(LAYOUT_BUILD)/eco/final
ECO_LOGS := $(ECO_LAYOUT)/logs
ECO_REPORTS := $(ECO_LAYOUT)/reports
ECO_START_ODB := $(TOP_RESULTS)/6_final.odb
ECO_START_DEF := $(TOP_FINAL)/sayama_aa.def
ECO_SIGNOFF_RUN ?= $(LAYOUT_BUILD)/signoff/sayama_aa
ECO_PARASITICS = $(ECO_SIGNOFF_RUN)/parasitics
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/sayama_aa.v
ECO_SDC := $(abspath constraints/sayama_aa_func.sdc constraints/sayama_aa_irq_func.sdc)
ECO_RELEASE_SDC := $(abspath constraints/sayama_aa_func.sdc)

# Four threads on cores of their own
ECO_CPUS ?= 0-7
ECO_THREADS := 4
ECO_RUN = nice -n 10 taskset -c $(ECO_CPUS) $(LAYOUT_EXE) -exit -no_init -threads $(ECO_THREADS)
ECO_TIMER = nice -n 10 taskset -c $(ECO_CPUS) $(LAYOUT_VIEWER) -exit -no_init -no_splash -threads $(ECO_THREADS)

# Settings of the top's own flow
top_setting = $(strip $(shell sed -n 's/^export $(1) *[?:]*= *//p' $(FLOW_DIR)/sayama_aa/config.mk))

# Libraries of the slow and fast corners
ECO_LIBS_SLOW := $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SLICE_VIEWS)/aa_slice_slow.lib
ECO_LIBS_FAST := $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SLICE_VIEWS)/aa_slice_fast.lib

# New cells
# The library limits every net to 8 loads. Hold pads are the smallest delay cell, one or more a
# pin, and each tie cell drives one pin, as the flow's ties do.
ECO_MAX_FANOUT := 8
ECO_FANOUT_BUFFER := sg13g2_buf_2
ECO_HOLD_CELL := sg13g2_dlygate4sd1_1

# The router marks a DEF that it writes into a flow's results as the flow's final step does, so
# the steps run with the results folder set.
ECO_ENV = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(LAYOUT_PLATFORM) RESULTS_DIR=$(ECO_LAYOUT) ECO_REPORTS=$(ECO_REPORTS) \
	ECO_SDC='$(ECO_SDC)' ECO_CORNERS='slow fast' ECO_LIBS='$(ECO_LIBS_SLOW)' \
	ECO_LIBS_SLOW='$(ECO_LIBS_SLOW)' ECO_LIBS_FAST='$(ECO_LIBS_FAST)' \
	ECO_MAX_FANOUT=$(ECO_MAX_FANOUT) ECO_FANOUT_BUFFER=$(ECO_FANOUT_BUFFER) ECO_HOLD_CELL=$(ECO_HOLD_CELL) \
	ECO_HOLD_MARGIN=$(call top_setting,HOLD_SLACK_MARGIN) \
	ANTENNA_DIODE_CELL=$(call top_setting,ANTENNA_DIODE_CELL) \
	MACRO_PLACE_HALO='$(call top_setting,MACRO_PLACE_HALO)' \
	SCAN_CHAIN_PORTS='$(call top_setting,SCAN_CHAIN_PORTS)' \
	RESET_PORTS='$(call top_setting,RESET_PORTS)' \
	MIN_ROUTING_LAYER=$(call top_setting,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call top_setting,MAX_ROUTING_LAYER) \
	FILL_CELLS='$(call top_setting,FILL_CELLS)'

# Run one step on the last step's database: $(1) script, $(2) input, $(3) output, without .odb
# A step writes beside its target and renames at the end, so an interrupted step leaves nothing
# that make would take as done.
define eco_step
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@echo "eco layout: $(notdir $(3)) from $(notdir $(2))"
	set -o pipefail; $(ECO_ENV) ECO_IN_ODB=$(2).odb ECO_IN_STATE=$(2).state \
	    ECO_OUT_ODB=$(3).partial.odb ECO_OUT_STATE=$(3).partial.state \
	    $(ECO_RUN) $(FLOW_DIR)/eco/$(1) 2>&1 | tee $(ECO_LOGS)/$(notdir $(3)).log
	mv -f $(3).partial.state $(3).state
	mv -f $(3).partial.odb $(3).odb
endef

ECO_STEP_INPUTS := flow/eco_layout.mk flow/sayama_aa/config.mk tools/tools.mk

.PHONY: eco-layout eco-report eco-start eco-picture

eco-layout: $(ECO_FINAL)/sayama_aa.png

# Show that the stage starts from the release's layout
STAMP_INPUTS_eco-start := $(ECO_START_ODB) $(ECO_START_DEF) flow/eco/start.tcl $(ECO_STEP_INPUTS)

eco-start: $(ECO_LAYOUT)/0_start.def

$(ECO_LAYOUT)/0_start.def: $(STAMP_DIR)/eco-start.sha
	@mkdir -p $(ECO_LOGS)
	set -o pipefail; $(ECO_ENV) ECO_IN_ODB=$(ECO_START_ODB) ECO_OUT_DEF=$@.partial ECO_RELEASE_DEF=$(ECO_START_DEF) \
	    $(ECO_RUN) $(FLOW_DIR)/eco/start.tcl 2>&1 | tee $(ECO_LOGS)/0_start.log
	mv -f $@.partial $@

# Changed netlist as data for the layout's session
STAMP_INPUTS_eco-netlist := $(ECO_SYNTH_NETLIST) flow/eco/read_netlist.tcl $(ECO_STEP_INPUTS)

$(ECO_LAYOUT)/0_netlist.tcl: $(STAMP_DIR)/eco-netlist.sha
	@mkdir -p $(ECO_LOGS)
	set -o pipefail; ECO_LEFS='$(TOP_ROUTED_LEFS)' ECO_NETLIST=$(abspath $(ECO_SYNTH_NETLIST)) ECO_DESIGN=sayama_aa \
	    ECO_NETLIST_DATA=$@.partial $(ECO_RUN) $(FLOW_DIR)/eco/read_netlist.tcl 2>&1 | tee $(ECO_LOGS)/0_netlist.log
	mv -f $@.partial $@

# Port, new cells and their cones, sweep and scan
STAMP_INPUTS_eco-cones := flow/eco/netlist.tcl flow/eco/scan_insert.tcl $(ECO_STEP_INPUTS)

$(ECO_LAYOUT)/1_netlist.odb: $(STAMP_DIR)/eco-cones.sha $(ECO_LAYOUT)/0_start.def $(ECO_LAYOUT)/0_netlist.tcl
	@mkdir -p $(ECO_LOGS)
	@echo "eco layout: 1_netlist from the release's layout"
	set -o pipefail; $(ECO_ENV) ECO_IN_ODB=$(ECO_START_ODB) ECO_NETLIST_DATA=$(ECO_LAYOUT)/0_netlist.tcl \
	    ECO_OUT_ODB=$(ECO_LAYOUT)/1_netlist.partial.odb ECO_OUT_STATE=$(ECO_LAYOUT)/1_netlist.partial.state \
	    $(ECO_RUN) $(FLOW_DIR)/eco/netlist.tcl 2>&1 | tee $(ECO_LOGS)/1_netlist.log
	mv -f $(ECO_LAYOUT)/1_netlist.partial.state $(ECO_LAYOUT)/1_netlist.state
	mv -f $(ECO_LAYOUT)/1_netlist.partial.odb $@

# Placement of the new cells among locked ones
STAMP_INPUTS_eco-place := flow/eco/place.tcl $(ECO_STEP_INPUTS)

$(ECO_LAYOUT)/2_place.odb: $(STAMP_DIR)/eco-place.sha $(ECO_LAYOUT)/1_netlist.odb
	$(call eco_step,place.tcl,$(ECO_LAYOUT)/1_netlist,$(ECO_LAYOUT)/2_place)

# Hold pads on the new paths
STAMP_INPUTS_eco-repair := flow/eco/repair.tcl $(ECO_SDC) $(ECO_STEP_INPUTS)

$(ECO_LAYOUT)/3_repair.odb: $(STAMP_DIR)/eco-repair.sha $(ECO_LAYOUT)/2_place.odb
	$(call eco_step,repair.tcl,$(ECO_LAYOUT)/2_place,$(ECO_LAYOUT)/3_repair)

# Incremental routing and antenna repair
STAMP_INPUTS_eco-route := flow/eco/route.tcl flow/common/fastroute.tcl $(ECO_SDC) $(ECO_STEP_INPUTS)

$(ECO_LAYOUT)/4_route.odb: $(STAMP_DIR)/eco-route.sha $(ECO_LAYOUT)/3_repair.odb
	$(call eco_step,route.tcl,$(ECO_LAYOUT)/3_repair,$(ECO_LAYOUT)/4_route)

# Fill, written as the filled step of a flow variant of the top
# The flow's own final step and GDS merge then run on it, as for release 1.0.
ECO_VARIANT := eco
ECO_VARIANT_RESULTS := $(ECO_LAYOUT)/results/ihp-sg13g2/sayama_aa/$(ECO_VARIANT)
STAMP_INPUTS_eco-fill := flow/eco/fill.tcl $(ECO_SDC) $(ECO_STEP_INPUTS)

$(ECO_LAYOUT)/5_fill.odb: $(STAMP_DIR)/eco-fill.sha $(ECO_LAYOUT)/4_route.odb
	@mkdir -p $(ECO_LOGS) $(ECO_VARIANT_RESULTS)
	@echo "eco layout: 5_fill from 4_route"
	set -o pipefail; $(ECO_ENV) ECO_IN_ODB=$(ECO_LAYOUT)/4_route.odb ECO_IN_STATE=$(ECO_LAYOUT)/4_route.state \
	    ECO_OUT_ODB=$(ECO_VARIANT_RESULTS)/6_1_fill.odb ECO_OUT_SDC=$(ECO_VARIANT_RESULTS)/6_1_fill.sdc \
	    $(ECO_RUN) $(FLOW_DIR)/eco/fill.tcl 2>&1 | tee $(ECO_LOGS)/5_fill.log
	cp $(ECO_VARIANT_RESULTS)/6_1_fill.sdc $(ECO_VARIANT_RESULTS)/6_final.sdc
	cp $(ECO_VARIANT_RESULTS)/6_1_fill.odb $@

define eco_flow
	nice -n 10 taskset -c $(ECO_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(FLOW_DIR)/sayama_aa/config.mk WORK_HOME=$(ECO_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT) \
	    SYNTH_NETLIST_FILES=$(abspath $(ECO_SYNTH_NETLIST)) OPENROAD_EXE=$(LAYOUT_EXE) \
	    NUM_CORES=$(ECO_THREADS) $(TOP_GDS_EMPTY) $(1)
endef

# Final database, netlist and merged GDS by the flow's own steps
$(ECO_FINAL)/sayama_aa.gds: $(ECO_LAYOUT)/5_fill.odb
	$(call eco_flow,do-6_report do-gds)
	mkdir -p $(ECO_FINAL)
	cp $(ECO_VARIANT_RESULTS)/6_final.odb $(ECO_FINAL)/sayama_aa.odb
	cp $(ECO_VARIANT_RESULTS)/6_final.def $(ECO_FINAL)/sayama_aa.def
	cp $(ECO_VARIANT_RESULTS)/6_final.v $(ECO_FINAL)/sayama_aa.v
	$(PYTHON_EXE) scripts/eco_compare.py $(ECO_START_DEF) $(ECO_FINAL)/sayama_aa.def '^sg13g2_fill_' \
	    $(ECO_FINAL)/counts.txt $(ECO_FINAL)/cells_added.txt $(ECO_FINAL)/cells_removed.txt
	cp $(ECO_VARIANT_RESULTS)/6_final.gds $@

# Draw the layout on the stage's cores
$(ECO_FINAL)/sayama_aa.png: $(ECO_FINAL)/sayama_aa.gds
	taskset -cp $(ECO_CPUS) $$$$ > /dev/null; $(call layout_picture,$(ECO_FINAL)/sayama_aa.def,$(TOP_ROUTED_LEFS),$@)

eco-picture:
	taskset -cp $(ECO_CPUS) $$$$ > /dev/null; $(call layout_picture,$(ECO_FINAL)/sayama_aa.def,$(TOP_ROUTED_LEFS),$(ECO_FINAL)/sayama_aa.png)

# Slack before and after, from extracted wires at the slow and fast corners
# Sign-off extracts once at nominal capacitance and prices the slow and fast corners' wires at
# 1.12 and 0.88 times that. The release is timed on sign-off's own parasitics and on this
# stage's extraction of its DEF, which shows that both give the same figures.
ECO_TIMING := $(ECO_FINAL)/timing
ECO_CORNER_NAMES := slow_1p08V_125C fast_1p32V_m40C
ECO_CAP_slow_1p08V_125C := 1.12
ECO_CAP_fast_1p32V_m40C := 0.88
ECO_CUT_RESISTANCE := Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
ECO_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ECO_LEFS = $(TOP_ROUTED_LEFS)

# Extract a DEF at nominal capacitance and scale it to both corners: $(1) DEF, $(2) SPEF
define eco_extract
	@mkdir -p $(ECO_TIMING)
	ECO_LEFS='$(ECO_LEFS)' ECO_DEF=$(1) ECO_SPEF=$(2) ECO_CUT_RESISTANCE='$(ECO_CUT_RESISTANCE)' \
	    ECO_RCX_RULES=$(ECO_RCX_RULES) $(ECO_TIMER) $(FLOW_DIR)/eco/extract.tcl 2>&1 | grep '^extract:'
	$(foreach corner,$(ECO_CORNER_NAMES),sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(ECO_CAP_$(corner)) PF/' $(2) > $(2:.spef=_$(corner).spef)
	grep -q '^\*C_UNIT $(ECO_CAP_$(corner)) PF$$' $(2:.spef=_$(corner).spef)
	)
endef

# Time a DEF at both corners: $(1) label, $(2) DEF, $(3) SPEF with % for the corner, $(4) SDC,
# $(5) list of the cells whose paths are reported apart
define eco_slack
	@mkdir -p $(ECO_TIMING)
	$(foreach corner,$(ECO_CORNER_NAMES),ECO_LIBS='$(if $(findstring slow,$(corner)),$(ECO_LIBS_SLOW),$(ECO_LIBS_FAST))' \
	    ECO_LEFS='$(ECO_LEFS)' ECO_DEF=$(2) ECO_SPEF=$(subst %,$(corner),$(3)) ECO_SDC='$(4)' \
	    ECO_LABEL=$(1) ECO_CORNER=$(corner) ECO_SLACK=$(ECO_TIMING)/$(1)_$(corner).slack ECO_CELLS=$(5) \
	    $(ECO_TIMER) $(FLOW_DIR)/eco/slack.tcl 2>&1 | tee $(ECO_TIMING)/$(1)_$(corner).log | grep '^slack:'
	)
endef

STAMP_INPUTS_eco-timing := flow/eco/extract.tcl flow/eco/slack.tcl scripts/eco_check_parasitics.py $(ECO_SDC) \
	$(ECO_STEP_INPUTS) $(foreach corner,$(ECO_CORNER_NAMES),$(ECO_PARASITICS)/$(corner).spef)

# The sign-off run must have read this very DEF, or its parasitics belong to another layout.
$(ECO_TIMING)/before.done: $(STAMP_DIR)/eco-timing.sha $(ECO_START_DEF)
	$(PYTHON_EXE) scripts/eco_check_parasitics.py $(ECO_SIGNOFF_RUN)/report.json \
	    $(patsubst $(CURDIR)/%,%,$(ECO_START_DEF)) $(ECO_START_DEF)
	$(call eco_slack,release,$(ECO_START_DEF),$(ECO_PARASITICS)/%.spef,$(ECO_RELEASE_SDC))
	$(call eco_extract,$(ECO_START_DEF),$(ECO_TIMING)/release.spef)
	$(call eco_slack,release_extracted,$(ECO_START_DEF),$(ECO_TIMING)/release_%.spef,$(ECO_RELEASE_SDC))
	touch $@

$(ECO_TIMING)/after.done: $(STAMP_DIR)/eco-timing.sha $(ECO_FINAL)/sayama_aa.gds
	$(call eco_extract,$(ECO_FINAL)/sayama_aa.def,$(ECO_TIMING)/eco.spef)
	$(call eco_slack,eco,$(ECO_FINAL)/sayama_aa.def,$(ECO_TIMING)/eco_%.spef,$(ECO_SDC),$(ECO_FINAL)/cells_added.txt)
	touch $@

eco-report: $(ECO_FINAL)/eco_report.txt

$(ECO_FINAL)/eco_report.txt: $(ECO_TIMING)/before.done $(ECO_TIMING)/after.done scripts/eco_report.py
	$(PYTHON_EXE) scripts/eco_report.py $(ECO_FINAL)/counts.txt $(ECO_TIMING) \
	    $(patsubst $(CURDIR)/%,%,$(ECO_SIGNOFF_RUN)) $@
	cat $@

# Prove the changed layout's netlist equal to the patched RTL
# The prover refuses paths through links, so it runs in the resolved build folder, on the
# stage's cores.
ECO_LAYOUT_EQUIV := $(abspath $(realpath build))/eco/layout/equivalence

.PHONY: eco-layout-equiv
eco-layout-equiv: $(ECO_FINAL)/sayama_aa.gds $(ECO_SRC)/applied
	@echo "equivalence: sayama_aa after the interrupt change, aa_slice compared at its pins"
	rm -rf $(ECO_LAYOUT_EQUIV) && mkdir -p $(ECO_LAYOUT_EQUIV)/in
	$(call EQUIV_REFERENCE,sayama_aa,$(ECO_LAYOUT_EQUIV)/in/reference.v,aa_slice,$(ECO_RTL_SOURCES))
	$(call EQUIV_NETLIST,$(ECO_FINAL)/sayama_aa.v,$(ECO_LAYOUT_EQUIV)/in/netlist.v)
	cp -r $(ECO_DIR)/synth/stages $(ECO_LAYOUT_EQUIV)/in/stages
	$(call EQUIV_JOB,sayama_aa,clk axi_clk,$(ECO_LAYOUT_EQUIV)/job.yaml)
	taskset -cp $(ECO_CPUS) $$$$ > /dev/null; $(call EQUIV_RUN,$(ECO_LAYOUT_EQUIV))
