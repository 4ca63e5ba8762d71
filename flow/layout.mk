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

# Run flow steps on the slice's saved databases: $(1) flow targets
# A do- target reruns its step from the previous step's database, whatever the time stamps say.
define slice_steps
	nice -n 10 $(MAKE) -f $(FLOW_HOME)/Makefile \
	    -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc \
	    DESIGN_CONFIG=$(FLOW_DIR)/aa_slice/config.mk WORK_HOME=$(LAYOUT_BUILD)/aa_slice \
	    SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) OPENROAD_EXE=$(LAYOUT_EXE) \
	    NUM_CORES=$(LAYOUT_THREADS) $(LAYOUT_SLICE_ARGS) $(1)
endef

SLICE_FINAL := $(LAYOUT_BUILD)/aa_slice/final
SLICE_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SLICE_VIEWS := $(LAYOUT_BUILD)/aa_slice/views
SLICE_REPORTS := $(LAYOUT_BUILD)/aa_slice/reports/ihp-sg13g2/aa_slice/base

.PHONY: cts-slice route-slice gds-slice views-slice final-slice figures-slice

# Clock tree and its repair on the placed slice
cts-slice:
	$(call slice_steps,do-cts)
	$(call layout_def,aa_slice,4_cts.odb,$(LAYOUT_BUILD)/aa_slice/tree/aa_slice.def)

# Global route, judged before detailed routing, then fill
route-slice:
	rm -f $(SLICE_REPORTS)/congestion*.rpt
	$(call slice_steps,do-route)

# Final database, GDS and the hand-off folder
gds-slice final-slice:
	$(call slice_steps,do-finish do-gds)
	mkdir -p $(SLICE_FINAL)
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_FINAL)/aa_slice.def
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_FINAL)/aa_slice.gds
	$(call layout_picture,$(SLICE_FINAL)/aa_slice.def,$(SLICE_LEFS),$(SLICE_FINAL)/aa_slice.png)

# Abstract and one timing view a corner, each corner in a session of its own
# With several corners loaded, a view takes the slow corner's clock-to-output.
SLICE_VIEW_SESSION = VIEW_ODB=$(SLICE_RESULTS)/6_final.odb \
	VIEW_SDC=$(abspath constraints/aa_slice_func.sdc) VIEW_PLATFORM=$(LAYOUT_PLATFORM) \
	VIEW_DIR=$(SLICE_VIEWS) VIEW_DESIGN=aa_slice

# Scale the extraction's capacitance to a corner: $(1) factor, $(2) SPEF
# The kit's extraction rules are nominal only, and sign-off takes the slow and fast corners'
# wires as 1.12 and 0.88 times their nominal capacitance. Written from the nominal extraction
# at every corner, the slow view read the slice's port paths about 0.1 ns better than its netlist.
define spef_corner
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(1) PF/' $(SLICE_RESULTS)/6_final.spef > $(2)
	grep -q '^\*C_UNIT $(1) PF$$' $(2)
endef

views-slice:
	mkdir -p $(SLICE_VIEWS)
	$(call spef_corner,1.12,$(SLICE_VIEWS)/aa_slice_slow.spef)
	$(call spef_corner,1,$(SLICE_VIEWS)/aa_slice_typ.spef)
	$(call spef_corner,0.88,$(SLICE_VIEWS)/aa_slice_fast.spef)
	$(SLICE_VIEW_SESSION) VIEW_CORNER=slow VIEW_LEF=1 VIEW_SPEF=$(SLICE_VIEWS)/aa_slice_slow.spef \
	    VIEW_LIBS="$(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(SLICE_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)" \
	    $(LAYOUT_SCRIPT) $(FLOW_DIR)/common/write_views.tcl
	$(SLICE_VIEW_SESSION) VIEW_CORNER=typ VIEW_LEF=0 VIEW_SPEF=$(SLICE_VIEWS)/aa_slice_typ.spef \
	    VIEW_LIBS="$(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach sram,$(SLICE_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)" \
	    $(LAYOUT_SCRIPT) $(FLOW_DIR)/common/write_views.tcl
	$(SLICE_VIEW_SESSION) VIEW_CORNER=fast VIEW_LEF=0 VIEW_SPEF=$(SLICE_VIEWS)/aa_slice_fast.spef \
	    VIEW_LIBS="$(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SLICE_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)" \
	    $(LAYOUT_SCRIPT) $(FLOW_DIR)/common/write_views.tcl

# Clock, timing and utilization figures of the routed slice, one corner a session
figures-slice:
	mkdir -p $(SLICE_FINAL)
	for corner in slow fast; do \
	    FIGURE_CORNER=$$corner FIGURE_ODB=$(SLICE_RESULTS)/6_final.odb FIGURE_SPEF=$(SLICE_RESULTS)/6_final.spef \
	    FIGURE_SDC=$(abspath constraints/aa_slice_func.sdc) FIGURE_PLATFORM=$(LAYOUT_PLATFORM) \
	    FIGURE_SRAMS=$(SRAM_VIEWS) FIGURE_HALO=10 \
	        $(LAYOUT_SCRIPT) scripts/slice_figures.tcl || exit 1; \
	done | tee $(SLICE_FINAL)/figures.log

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

# Top clock tree, routing and GDS
# Each stage runs again from the database of the stage before it, on four pinned cores. After a
# change of slice views, run place-top first. grt-top stops at global routing, and route-top
# goes on from there.
TOP_CPUS ?= 11-14
TOP_FINAL := $(LAYOUT_BUILD)/sayama_aa/final
TOP_VIEW_LEF := $(LAYOUT_BUILD)/aa_slice/views/aa_slice.lef
TOP_ROUTED_LEFS = $(BASE_LEFS) $(if $(wildcard $(TOP_VIEW_LEF)),$(TOP_VIEW_LEF),$(SLICE_PLACED)/aa_slice.lef)

# Without the slice's GDS the merge leaves the slices empty.
TOP_GDS_EMPTY = $(if $(wildcard $(LAYOUT_BUILD)/aa_slice/final/aa_slice.gds),,GDS_ALLOW_EMPTY='aa_slice')

define top_stage
	nice -n 10 taskset -c $(TOP_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile \
	    -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc \
	    DESIGN_CONFIG=$(FLOW_DIR)/sayama_aa/config.mk WORK_HOME=$(LAYOUT_BUILD)/sayama_aa \
	    SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) OPENROAD_EXE=$(LAYOUT_EXE) \
	    NUM_CORES=$(LAYOUT_THREADS) $(TOP_GDS_EMPTY) $(1)
endef

.PHONY: cts-top grt-top route-top gds-top picture-routed-top
cts-top:
	$(call top_stage,do-cts)
	$(call layout_def,sayama_aa,4_cts.odb,$(LAYOUT_BUILD)/sayama_aa/cts/sayama_aa.def)

grt-top:
	$(call top_stage,do-grt)

route-top:
	$(call top_stage,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call layout_def,sayama_aa,5_route.odb,$(LAYOUT_BUILD)/sayama_aa/routed/sayama_aa.def)

gds-top:
	$(call top_stage,do-finish do-gds)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/sayama_aa.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/sayama_aa.gds
	$(call layout_picture,$(TOP_FINAL)/sayama_aa.def,$(TOP_ROUTED_LEFS),$(TOP_FINAL)/sayama_aa.png)

picture-routed-top:
	$(call layout_picture,$(TOP_FINAL)/sayama_aa.def,$(TOP_ROUTED_LEFS),$(TOP_FINAL)/sayama_aa.png)

# Top from its netlist to the GDS, step by step
.PHONY: layout-top
layout-top:
	$(MAKE) place-top
	$(MAKE) check-floorplan-top
	$(MAKE) cts-top
	$(MAKE) grt-top
	$(MAKE) route-top
	$(MAKE) gds-top

# Slice from its netlist to the hand-off views, step by step
.PHONY: layout-slice
layout-slice:
	$(MAKE) place-slice
	$(MAKE) cts-slice
	$(MAKE) route-slice
	$(MAKE) gds-slice
	$(MAKE) views-slice
	$(MAKE) figures-slice
