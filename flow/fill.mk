# Release 1.2: metal and active fill of the released slice and top

# The stage reads the released layouts and writes only under build/fill. Metal fill goes into
# each level's database, so that its DEF carries it, and the flow's own final steps stream it.
# Activ and GatPoly fill are then added to the streamed GDS alone, in the level's top cell.
FILL_BUILD := $(LAYOUT_BUILD)/fill
FILL_VARIANT := fill
FILL_CPUS ?= 4-7
FILL_THREADS ?= 4
FILL_RUN = nice -n 10 taskset -c $(FILL_CPUS) $(LAYOUT_EXE) -exit -no_init -threads $(FILL_THREADS)
FILL_PYTHON = nice -n 10 taskset -c $(FILL_CPUS) $(PYTHON_EXE)

# Metal fill shapes and spacings
# The rule file gives the shapes and their spacing to each other and to other metal (0.45 um on
# Metal1 to Metal5, 3.2 um on the top metals, against the kit's 0.42 and 3.0). The keep-outs
# below are distances from the fill to the named shapes.
FILL_RULES := $(FLOW_DIR)/fill/metal_rules.json
FILL_PIN_SPACE := 2
FILL_CLOCK_SPACE := 1
FILL_HOP_SPACE := 1
FILL_EDGE_SPACE := 1
FILL_HOP_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist

# Activ and GatPoly fill in the free core
# Fill stays 1.2 um from every cell outline (the kit asks 1.1 um to GatPoly and contacts and
# 1.0 um to NWell) and 2 um from a block's outline. The ring next to each block takes GatPoly fill,
# the rest of the free core Activ fill.
FILL_ACTIVE_CELL_SPACE := 1.2
FILL_ACTIVE_BLOCK_SPACE := 2

# Run the metal fill on a level's database: $(1) start database, $(2) filled database, $(3) layers,
# $(4) layers kept out of blocks, $(5) block halo in um, $(6) report
define metal_fill
	@mkdir -p $(dir $(2))
	set -o pipefail; FILL_IN_ODB=$(1) FILL_OUT_ODB=$(2).partial FILL_RULES=$(FILL_RULES) FILL_LAYERS='$(3)' \
	    FILL_BLOCK_LAYERS='$(4)' FILL_BLOCK_HALO=$(5) FILL_PIN_SPACE=$(FILL_PIN_SPACE) \
	    FILL_CLOCK_SPACE=$(FILL_CLOCK_SPACE) FILL_HOP_SPACE=$(FILL_HOP_SPACE) FILL_HOP_MASTERS='$(FILL_HOP_MASTERS)' \
	    FILL_EDGE_SPACE=$(FILL_EDGE_SPACE) FILL_REPORT=$(6) \
	    $(FILL_RUN) $(FLOW_DIR)/fill/metal_fill.tcl 2>&1 | grep -v 'FIN-0010' | tee $(dir $(2))/metal_fill.log
	mv -f $(2).partial $(2)
endef

# Add Activ and GatPoly fill to a streamed GDS: $(1) GDS, $(2) top cell, $(3) filled GDS, $(4) report,
# $(5) width of the GatPoly ring around blocks in um
define active_fill
	$(FILL_PYTHON) scripts/fill_active.py --gds $(1) --top $(2) --out $(3:.gds=.partial.gds) --report $(4) \
	    --cell-space $(FILL_ACTIVE_CELL_SPACE) --block-space $(FILL_ACTIVE_BLOCK_SPACE) --edge-space $(FILL_EDGE_SPACE) \
	    --gatpoly-zone $(5)
	mv -f $(3:.gds=.partial.gds) $(3)
endef

# Slice
FILL_SLICE_START_ODB ?= $(SLICE_RESULTS)/6_final.odb
FILL_SLICE_START_SDC ?= $(SLICE_RESULTS)/6_final.sdc
FILL_SLICE_START_DEF ?= $(SLICE_FINAL)/aa_slice.def
FILL_SLICE_START_GDS ?= $(SLICE_FINAL)/aa_slice.gds
FILL_SLICE := $(FILL_BUILD)/aa_slice
FILL_SLICE_RESULTS := $(FILL_SLICE)/results/ihp-sg13g2/aa_slice/$(FILL_VARIANT)
FILL_SLICE_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
# The slice's SRAMs keep their placement halo free of metal fill.
FILL_SLICE_HALO := $(strip $(shell sed -n 's/^export SLICE_MACRO_HALO *[?:]*= *//p' $(FLOW_DIR)/aa_slice/config.mk))

STAMP_INPUTS_fill-slice-metal := $(FILL_SLICE_START_ODB) $(FILL_SLICE_START_SDC) $(FILL_RULES) \
	flow/fill/metal_fill.tcl flow/fill.mk tools/tools.mk

$(FILL_SLICE_RESULTS)/6_1_fill.odb: $(STAMP_DIR)/fill-slice-metal.sha
	@echo "fill: metal fill of aa_slice"
	$(call metal_fill,$(FILL_SLICE_START_ODB),$@,$(FILL_SLICE_LAYERS),$(FILL_SLICE_LAYERS),$(FILL_SLICE_HALO),$(FILL_SLICE)/metal_fill.rpt)
	cp $(FILL_SLICE_START_SDC) $(FILL_SLICE_RESULTS)/6_1_fill.sdc
	cp $(FILL_SLICE_START_SDC) $(FILL_SLICE_RESULTS)/6_final.sdc

# Final database, DEF and merged GDS by the flow's own steps
$(FILL_SLICE_RESULTS)/6_final.gds: $(FILL_SLICE_RESULTS)/6_1_fill.odb
	nice -n 10 taskset -c $(FILL_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(FLOW_DIR)/aa_slice/config.mk WORK_HOME=$(FILL_SLICE) FLOW_VARIANT=$(FILL_VARIANT) \
	    SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) OPENROAD_EXE=$(LAYOUT_EXE) \
	    NUM_CORES=$(FILL_THREADS) $(LAYOUT_SLICE_ARGS) do-6_report do-gds

# Active fill, the comparison with the start and the picture
$(FILL_SLICE)/aa_slice.gds: $(FILL_SLICE_RESULTS)/6_final.gds scripts/fill_active.py scripts/fill_compare.py
	cp $(FILL_SLICE_RESULTS)/6_final.odb $(FILL_SLICE)/aa_slice.odb
	cp $(FILL_SLICE_RESULTS)/6_final.def $(FILL_SLICE)/aa_slice.def
	cp $(FILL_SLICE_RESULTS)/6_final.v $(FILL_SLICE)/aa_slice.v
	$(PYTHON_EXE) scripts/fill_compare.py $(FILL_SLICE_START_DEF) $(FILL_SLICE)/aa_slice.def $(FILL_SLICE)/compare.txt
	$(call active_fill,$<,aa_slice,$@,$(FILL_SLICE)/active_fill.rpt,$(FILL_SLICE_HALO))

$(FILL_SLICE)/aa_slice.png: $(FILL_SLICE)/aa_slice.gds
	taskset -cp $(FILL_CPUS) $$$$ > /dev/null; $(call layout_picture,$(FILL_SLICE)/aa_slice.def,$(SLICE_LEFS),$@)

.PHONY: fill-slice fill-top density-slice density-top density-selftest
fill-slice: $(FILL_SLICE)/aa_slice.png

# Top
# The top's merge takes the filled slice's GDS in place of the released one.
FILL_TOP_START_ODB ?= $(ECO_FINAL)/sayama_aa.odb
FILL_TOP_START_SDC ?= $(ECO_VARIANT_RESULTS)/6_final.sdc
FILL_TOP_START_DEF ?= $(ECO_FINAL)/sayama_aa.def
FILL_TOP_NETLIST ?= $(ECO_SYNTH_NETLIST)
FILL_TOP := $(FILL_BUILD)/sayama_aa
FILL_TOP_RESULTS := $(FILL_TOP)/results/ihp-sg13g2/sayama_aa/$(FILL_VARIANT)
FILL_TOP_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
FILL_TOP_BLOCK_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
# The slices keep their own fill, so the top's metal fill stays 1 um clear of them on Metal1 to
# TopMetal1. TopMetal2 is the top's layer and is filled over the slices as well. The top's free
# core all goes to Activ fill, which brings Activ only just over its 35% minimum.
FILL_TOP_HALO := 1
FILL_TOP_GATPOLY_ZONE := 0

STAMP_INPUTS_fill-top-metal := $(FILL_TOP_START_ODB) $(FILL_TOP_START_SDC) $(FILL_RULES) \
	flow/fill/metal_fill.tcl flow/fill.mk tools/tools.mk

$(FILL_TOP_RESULTS)/6_1_fill.odb: $(STAMP_DIR)/fill-top-metal.sha
	@echo "fill: metal fill of sayama_aa"
	$(call metal_fill,$(FILL_TOP_START_ODB),$@,$(FILL_TOP_LAYERS),$(FILL_TOP_BLOCK_LAYERS),$(FILL_TOP_HALO),$(FILL_TOP)/metal_fill.rpt)
	cp $(FILL_TOP_START_SDC) $(FILL_TOP_RESULTS)/6_1_fill.sdc
	cp $(FILL_TOP_START_SDC) $(FILL_TOP_RESULTS)/6_final.sdc

$(FILL_TOP_RESULTS)/6_final.gds: $(FILL_TOP_RESULTS)/6_1_fill.odb $(FILL_SLICE)/aa_slice.gds
	nice -n 10 taskset -c $(FILL_CPUS) $(MAKE) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(FLOW_DIR)/sayama_aa/config.mk WORK_HOME=$(FILL_TOP) FLOW_VARIANT=$(FILL_VARIANT) \
	    SYNTH_NETLIST_FILES=$(abspath $(FILL_TOP_NETLIST)) OPENROAD_EXE=$(LAYOUT_EXE) \
	    NUM_CORES=$(FILL_THREADS) ADDITIONAL_GDS=$(FILL_SLICE)/aa_slice.gds do-6_report do-gds

$(FILL_TOP)/sayama_aa.gds: $(FILL_TOP_RESULTS)/6_final.gds scripts/fill_active.py scripts/fill_compare.py
	cp $(FILL_TOP_RESULTS)/6_final.odb $(FILL_TOP)/sayama_aa.odb
	cp $(FILL_TOP_RESULTS)/6_final.def $(FILL_TOP)/sayama_aa.def
	cp $(FILL_TOP_RESULTS)/6_final.v $(FILL_TOP)/sayama_aa.v
	$(PYTHON_EXE) scripts/fill_compare.py $(FILL_TOP_START_DEF) $(FILL_TOP)/sayama_aa.def $(FILL_TOP)/compare.txt
	$(call active_fill,$<,sayama_aa,$@,$(FILL_TOP)/active_fill.rpt,$(FILL_TOP_GATPOLY_ZONE))

$(FILL_TOP)/sayama_aa.png: $(FILL_TOP)/sayama_aa.gds
	taskset -cp $(FILL_CPUS) $$$$ > /dev/null; $(call layout_picture,$(FILL_TOP)/sayama_aa.def,$(TOP_ROUTED_LEFS),$@)

fill-top: $(FILL_TOP)/sayama_aa.png

# Density of a merged GDS by the kit's deck
# The slice has no TopMetal2 of its own: the top's straps and fill cover it there, so TM2.c is
# judged at the top and only reported at the slice.
DENSITY_RUN = $(FILL_PYTHON) scripts/density_check.py --threads $(FILL_THREADS)

density-slice: $(FILL_SLICE)/aa_slice.gds
	$(DENSITY_RUN) --deferred 'TM2.c' $< aa_slice $(FILL_SLICE)/density

density-top: $(FILL_TOP)/sayama_aa.gds
	$(DENSITY_RUN) $< sayama_aa $(FILL_TOP)/density

# Show the check failing on the slice's unfilled GDS
density-selftest:
	@echo "density selftest: the unfilled slice must fail"
	@mkdir -p $(FILL_BUILD)
	$(DENSITY_RUN) --deferred 'TM2.c' $(FILL_SLICE_START_GDS) aa_slice \
	    $(FILL_BUILD)/selftest > $(FILL_BUILD)/selftest.log 2>&1; status=$$?; \
	grep '^density:' $(FILL_BUILD)/selftest.log; \
	if [ $$status -ne 0 ] && grep -q '^density: FAIL' $(FILL_BUILD)/selftest.log; then \
	    echo "density selftest: PASS, the unfilled slice fails"; \
	else \
	    echo "density selftest: FAIL, the unfilled slice was not failed (exit $$status)"; exit 1; \
	fi

# Timing with the fill counted
# Sign-off's extraction skips fill, so its figures are those of the unfilled layout. This
# extracts the filled DEF twice, once as sign-off does and once with the fill as grounded metal,
# and times both in both modes at the three corners, setup and hold at each. The top times its
# slices by the views of make fill-slice-views, as its sign-off does.
FILL_TIMER = nice -n 10 taskset -c $(FILL_CPUS) $(LAYOUT_VIEWER) -exit -no_init -no_splash -threads $(FILL_THREADS)
FILL_MODES := func shift
FILL_CORNER_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
FILL_CAP_slow_1p08V_125C := 1.12
FILL_CAP_typ_1p20V_25C := 1
FILL_CAP_fast_1p32V_m40C := 0.88
FILL_SRAM_PVT_slow_1p08V_125C := slow_1p08V_125C
FILL_SRAM_PVT_typ_1p20V_25C := typ_1p20V_25C
FILL_SRAM_PVT_fast_1p32V_m40C := fast_1p32V_m55C
FILL_CELLS = $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_$(1).lib
# Libraries of a level in a mode at a corner: $(1) SLICE or TOP, $(2) mode, $(3) corner
fill_libs = $(call FILL_CELLS,$(3)) $(if $(filter SLICE,$(1)),\
    $(foreach sram,$(SLICE_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_$(FILL_SRAM_PVT_$(3)).lib),\
    $(VIEWS_DIR)/aa_slice/aa_slice$(if $(filter shift,$(2)),_shift)_$(firstword $(subst _, ,$(3))).lib)
FILL_SDC_SLICE_func = $(abspath constraints/aa_slice_func.sdc)
FILL_SDC_SLICE_shift = $(abspath constraints/aa_slice_shift.sdc)
FILL_SDC_TOP_func = $(abspath constraints/sayama_aa_func.sdc $(ECO_MORE_SDC_func))
FILL_SDC_TOP_shift = $(abspath constraints/sayama_aa_shift.sdc $(ECO_MORE_SDC_shift))

# Extract and time one DEF: $(1) label, $(2) DEF, $(3) LEFs, $(4) fill as ground (0 or 1), $(5) SLICE
# or TOP, $(6) folder
define fill_timing
	@mkdir -p $(6)
	set -o pipefail; FILL_LEFS='$(3)' FILL_DEF=$(2) FILL_SPEF=$(6)/$(1).spef FILL_AS_GROUND=$(4) \
	    FILL_CUT_RESISTANCE='$(ECO_CUT_RESISTANCE)' FILL_RCX_RULES=$(ECO_RCX_RULES) \
	    $(FILL_TIMER) $(FLOW_DIR)/fill/extract.tcl 2>&1 | tee $(6)/$(1)_extract.log | grep '^extract:'
	$(foreach corner,$(FILL_CORNER_NAMES),sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(FILL_CAP_$(corner)) PF/' \
	    $(6)/$(1).spef > $(6)/$(1)_$(corner).spef
	grep -q '^\*C_UNIT $(FILL_CAP_$(corner)) PF$$' $(6)/$(1)_$(corner).spef
	$(foreach mode,$(FILL_MODES),set -o pipefail; FILL_LIBS='$(call fill_libs,$(5),$(mode),$(corner))' FILL_LEFS='$(3)' \
	    FILL_DEF=$(2) FILL_SPEF=$(6)/$(1)_$(corner).spef FILL_SDC='$(FILL_SDC_$(5)_$(mode))' FILL_LABEL=$(1)_$(mode) \
	    FILL_CORNER=$(corner) FILL_SLACK=$(6)/$(1)_$(mode)_$(corner).slack \
	    $(FILL_TIMER) $(FLOW_DIR)/fill/slack.tcl 2>&1 | tee $(6)/$(1)_$(mode)_$(corner).log | grep '^slack:'
	)
	)
endef

.PHONY: fill-timing-slice fill-timing-top
fill-timing-slice: $(FILL_SLICE)/aa_slice.gds
	rm -f $(FILL_SLICE)/timing/*.slack
	$(call fill_timing,unfilled,$(FILL_SLICE)/aa_slice.def,$(SLICE_LEFS),0,SLICE,$(FILL_SLICE)/timing)
	$(call fill_timing,grounded_fill,$(FILL_SLICE)/aa_slice.def,$(SLICE_LEFS),1,SLICE,$(FILL_SLICE)/timing)
	cat $(FILL_SLICE)/timing/*.slack | tee $(FILL_SLICE)/timing/summary.txt

fill-timing-top: $(FILL_TOP)/sayama_aa.gds
	rm -f $(FILL_TOP)/timing/*.slack
	$(call fill_timing,unfilled,$(FILL_TOP)/sayama_aa.def,$(TOP_ROUTED_LEFS),0,TOP,$(FILL_TOP)/timing)
	$(call fill_timing,grounded_fill,$(FILL_TOP)/sayama_aa.def,$(TOP_ROUTED_LEFS),1,TOP,$(FILL_TOP)/timing)
	cat $(FILL_TOP)/timing/*.slack | tee $(FILL_TOP)/timing/summary.txt
