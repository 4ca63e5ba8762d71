# Layout of the slice and the top

FLOW_DIR := $(abspath flow)
LAYOUT_BUILD := $(abspath build)
LAYOUT_THREADS ?= 4
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Run the flow for one level from its netlist: $(1) level, $(2) netlist, $(3) flow targets
# The flow's own synthesis step is bypassed: the netlist and the SDC are copied in as its result,
# and -o keeps make from rebuilding them. Every run starts afresh, because the flow's make does not
# see changed settings.
define layout_flow
	rm -rf $(addprefix $(LAYOUT_BUILD)/$(1)/,results logs objects reports)
	mkdir -p $(LAYOUT_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base $(LAYOUT_BUILD)/$(1)/logs/ihp-sg13g2/$(1)/base
	cp $(2) $(LAYOUT_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v
	cp $(abspath constraints/$(1)_func.sdc) $(LAYOUT_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc
	nice -n 10 $(MAKE) -f $(FLOW_HOME)/Makefile \
	    -o $(LAYOUT_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.v \
	    -o $(LAYOUT_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc \
	    DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(LAYOUT_BUILD)/$(1) \
	    SYNTH_NETLIST_FILES=$(abspath $(2)) OPENROAD_EXE=$(LAYOUT_EXE) \
	    NUM_CORES=$(LAYOUT_THREADS) $(3)
endef

# Write a stage's database as DEF: $(1) level, $(2) stage database, $(3) DEF
define layout_def
	mkdir -p $(dir $(3))
	ODB_FILE=$(LAYOUT_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base/$(2) DEF_FILE=$(3) \
	    $(LAYOUT_SCRIPT) $(FLOW_DIR)/common/write_def.tcl
endef

# Draw a DEF: $(1) DEF, $(2) LEFs, $(3) PNG
define layout_picture
	PICTURE_DEF=$(1) PICTURE_LEFS="$(2)" PICTURE_FILE=$(3) PICTURE_PIXELS=800 \
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -exit -no_init -threads 1 $(FLOW_DIR)/common/picture.tcl
endef

BASE_LEFS := $(LAYOUT_PLATFORM)/lef/sg13g2_tech.lef $(LAYOUT_PLATFORM)/lef/sg13g2_stdcell.lef
SLICE_LEFS := $(BASE_LEFS) $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef

# Slice
SLICE_NETLIST ?= build/synth/aa_slice/aa_slice.v
SLICE_RESULTS := $(LAYOUT_BUILD)/aa_slice/results/ihp-sg13g2/aa_slice/base
SLICE_PLACED := $(LAYOUT_BUILD)/aa_slice/placed

.PHONY: floorplan-slice place-slice cts-slice picture-slice abstract-slice
floorplan-slice:
	$(call layout_flow,aa_slice,$(SLICE_NETLIST),floorplan)
	$(call layout_def,aa_slice,2_floorplan.odb,$(LAYOUT_BUILD)/aa_slice/floorplan/aa_slice.def)

place-slice:
	$(call layout_flow,aa_slice,$(SLICE_NETLIST),place)
	$(call layout_def,aa_slice,3_place.odb,$(SLICE_PLACED)/aa_slice.def)
	$(call layout_picture,$(SLICE_PLACED)/aa_slice.def,$(SLICE_LEFS),$(SLICE_PLACED)/aa_slice.png)

# Clock tree on the placed slice, without starting afresh
cts-slice:
	nice -n 10 $(MAKE) -f $(FLOW_HOME)/Makefile \
	    -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc \
	    DESIGN_CONFIG=$(FLOW_DIR)/aa_slice/config.mk WORK_HOME=$(LAYOUT_BUILD)/aa_slice \
	    SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) OPENROAD_EXE=$(LAYOUT_EXE) \
	    NUM_CORES=$(LAYOUT_THREADS) cts

picture-slice:
	$(call layout_picture,$(SLICE_PLACED)/aa_slice.def,$(SLICE_LEFS),$(SLICE_PLACED)/aa_slice.png)

# Abstract of the placed slice for the top's first placement
abstract-slice: $(SLICE_PLACED)/aa_slice.lef

$(SLICE_PLACED)/aa_slice.lef: $(SLICE_RESULTS)/3_place.odb
	mkdir -p $(SLICE_PLACED)
	ODB_FILE=$< LEF_FILE=$@ $(LAYOUT_SCRIPT) $(FLOW_DIR)/common/write_abstract.tcl

# Floorplan and scan targets
.PHONY: check-floorplan
check-floorplan:
	CHECK_LEVEL=aa_slice CHECK_ODB=$(SLICE_RESULTS)/3_place.odb CHECK_CONFIG=$(FLOW_DIR)/aa_slice/config.mk \
	    $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl

# Top
TOP_NETLIST ?= build/synth/sayama_aa/sayama_aa.v
TOP_RESULTS := $(LAYOUT_BUILD)/sayama_aa/results/ihp-sg13g2/sayama_aa/base
TOP_PLACED := $(LAYOUT_BUILD)/sayama_aa/placed
TOP_LEFS := $(BASE_LEFS) $(SLICE_PLACED)/aa_slice.lef

.PHONY: floorplan-top place-top picture-top check-floorplan-top
floorplan-top: $(SLICE_PLACED)/aa_slice.lef
	$(call layout_flow,sayama_aa,$(TOP_NETLIST),floorplan)
	$(call layout_def,sayama_aa,2_floorplan.odb,$(LAYOUT_BUILD)/sayama_aa/floorplan/sayama_aa.def)

place-top: $(SLICE_PLACED)/aa_slice.lef
	$(call layout_flow,sayama_aa,$(TOP_NETLIST),place)
	$(call layout_def,sayama_aa,3_place.odb,$(TOP_PLACED)/sayama_aa.def)
	$(call layout_picture,$(TOP_PLACED)/sayama_aa.def,$(TOP_LEFS),$(TOP_PLACED)/sayama_aa.png)

picture-top:
	$(call layout_picture,$(TOP_PLACED)/sayama_aa.def,$(TOP_LEFS),$(TOP_PLACED)/sayama_aa.png)

check-floorplan-top:
	CHECK_LEVEL=sayama_aa CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_CONFIG=$(FLOW_DIR)/sayama_aa/config.mk \
	    $(LAYOUT_SCRIPT) scripts/check_floorplan.tcl
