# Bus plan tables from the routed layouts

BUS_PLAN_DIR := build/bus_plan

# Routed layouts with their extracted parasitics, and the slice's slow timing view for the top
BUS_SLICE_ODB ?= $(LAYOUT_BUILD)/aa_slice/results/ihp-sg13g2/aa_slice/base/6_final.odb
BUS_SLICE_SPEF ?= $(LAYOUT_BUILD)/aa_slice/results/ihp-sg13g2/aa_slice/base/6_final.spef
BUS_TOP_ODB ?= $(LAYOUT_BUILD)/sayama_aa/results/ihp-sg13g2/sayama_aa/base/6_final.odb
BUS_TOP_SPEF ?= $(LAYOUT_BUILD)/sayama_aa/results/ihp-sg13g2/sayama_aa/base/6_final.spef
BUS_SLICE_VIEW ?= $(LAYOUT_BUILD)/aa_slice/views/aa_slice_slow.lib
BUS_SLOW_LIB := $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BUS_SRAM_LIBS := $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist,\
	$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)

# The run that built the layouts, named in the generated text
BUS_PLAN_RUN ?= the layouts in build/ at commit $(shell git rev-parse --short HEAD)

# Set BUS_PLAN_DOC empty to write the tables only to the build folder.
BUS_PLAN_DOC ?= doc/bus_plan.rst

.PHONY: bus-plan
bus-plan:
	mkdir -p $(BUS_PLAN_DIR)
	BUS_STEP=level BUS_LEVEL=aa_slice BUS_OUT=$(BUS_PLAN_DIR)/aa_slice.data \
	    BUS_ODB=$(BUS_SLICE_ODB) BUS_SPEF=$(BUS_SLICE_SPEF) \
	    BUS_SDC=$(abspath constraints/aa_slice_func.sdc) BUS_LIBS="$(BUS_SLOW_LIB) $(BUS_SRAM_LIBS)" \
	    nice -n 10 $(LAYOUT_SCRIPT) scripts/bus_report.tcl > $(BUS_PLAN_DIR)/aa_slice.log 2>&1 \
	    || { tail -5 $(BUS_PLAN_DIR)/aa_slice.log; exit 1; }
	grep "^bus plan:" $(BUS_PLAN_DIR)/aa_slice.log
	BUS_STEP=level BUS_LEVEL=sayama_aa BUS_OUT=$(BUS_PLAN_DIR)/sayama_aa.data \
	    BUS_ODB=$(BUS_TOP_ODB) BUS_SPEF=$(BUS_TOP_SPEF) \
	    BUS_SDC=$(abspath constraints/sayama_aa_func.sdc) BUS_LIBS="$(BUS_SLOW_LIB) $(BUS_SLICE_VIEW)" \
	    nice -n 10 $(LAYOUT_SCRIPT) scripts/bus_report.tcl > $(BUS_PLAN_DIR)/sayama_aa.log 2>&1 \
	    || { tail -5 $(BUS_PLAN_DIR)/sayama_aa.log; exit 1; }
	grep "^bus plan:" $(BUS_PLAN_DIR)/sayama_aa.log
	BUS_STEP=tables BUS_SLICE_DATA=$(BUS_PLAN_DIR)/aa_slice.data BUS_TOP_DATA=$(BUS_PLAN_DIR)/sayama_aa.data \
	    BUS_TABLES=$(BUS_PLAN_DIR)/bus_tables.rst BUS_DOC=$(BUS_PLAN_DOC) BUS_RUN="$(BUS_PLAN_RUN)" \
	    $(LAYOUT_SCRIPT) scripts/bus_report.tcl > $(BUS_PLAN_DIR)/tables.log 2>&1 \
	    || { tail -5 $(BUS_PLAN_DIR)/tables.log; exit 1; }
	grep "^bus plan:" $(BUS_PLAN_DIR)/tables.log
