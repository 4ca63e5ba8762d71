# Hand-off views of both levels

HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CPUS ?= 14
HANDOFF_RUN = nice -n 10 taskset -c $(HANDOFF_CPUS)
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
HANDOFF_LEVELS := aa_slice sayama_aa
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast

# Sign-off's corner names, which the standard cells share, and the SRAMs' own
HANDOFF_PVT_slow := slow_1p08V_125C
HANDOFF_PVT_typ := typ_1p20V_25C
HANDOFF_PVT_fast := fast_1p32V_m40C
HANDOFF_SRAM_PVT_slow := slow_1p08V_125C
HANDOFF_SRAM_PVT_typ := typ_1p20V_25C
HANDOFF_SRAM_PVT_fast := fast_1p32V_m55C

# Routed layouts, sign-off runs and the slice's own views
# A level that was changed after its release takes its database, DEF, GDS and sign-off run from
# HANDOFF_ODB_level, HANDOFF_ROUTED_DEF_level, HANDOFF_DEF_level, HANDOFF_GDS_level and
# HANDOFF_SIGNOFF_level instead. Constraints that the change adds to a mode are listed in
# HANDOFF_MORE_SDC_level_mode and join the hand-off SDC after the mode's own file.
handoff_results = build/$(1)/results/ihp-sg13g2/$(1)/base
handoff_odb = $(or $(HANDOFF_ODB_$(1)),$(call handoff_results,$(1))/6_final.odb)
handoff_routed_def = $(or $(HANDOFF_ROUTED_DEF_$(1)),$(call handoff_results,$(1))/6_final.def)
handoff_def = $(or $(HANDOFF_DEF_$(1)),build/$(1)/final/$(1).def)
handoff_gds = $(or $(HANDOFF_GDS_$(1)),build/$(1)/final/$(1).gds)
handoff_signoff = $(or $(HANDOFF_SIGNOFF_$(1)),build/signoff/$(1))
handoff_also = $(foreach sdc,$(HANDOFF_MORE_SDC_$(1)_$(2)), -also $(sdc))
HANDOFF_SLICE_VIEWS := build/aa_slice/views
HANDOFF_SLICE_LEF := $(HANDOFF_SLICE_VIEWS)/aa_slice.lef

# Libraries of a level at a corner: $(1) level, $(2) corner
handoff_libs = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_PVT_$(2)).lib \
    $(if $(filter aa_slice,$(1)),$(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_VIEWS)/lib/$(sram)_$(HANDOFF_SRAM_PVT_$(2)).lib),$(HANDOFF_SLICE_VIEWS)/aa_slice_$(2).lib)

# Abstracts a level is placed with
handoff_lefs = $(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(if $(filter aa_slice,$(1)),$(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_VIEWS)/lef/$(sram).lef),$(HANDOFF_DIR)/aa_slice.lef)

# Run one layout tool session and keep its log: $(1) log, $(2) script, $(3) settings
# The log takes its name only when the session passes, so that make runs a failed one again.
define handoff_session
	@mkdir -p $(dir $(1))
	$(3) $(HANDOFF_RUN) $(LAYOUT_SCRIPT) $(2) > $(1).part 2>&1 || { tail -20 $(1).part; exit 1; }
	@mv $(1).part $(1)
	@grep -h '^handoff:\|^views:' $(1)
endef

.PHONY: handoff-views handoff-collect handoff-check handoff-spef handoff-sdc handoff-top-views

# Views of the slice that the top's sign-off must have read
HANDOFF_READ_sayama_aa := build/aa_slice/final/aa_slice.gds $(HANDOFF_SLICE_LEF) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/aa_slice_$(corner).lib)

# Parasitics from sign-off, netlists and constraints of one level: $(1) level
define handoff_level
# Copy the sign-off run's parasitics once its layout is shown to be this one
$(HANDOFF_WORK)/spef/$(1)_slow.spef $(HANDOFF_WORK)/spef/$(1)_typ.spef $(HANDOFF_WORK)/spef/$(1)_fast.spef &: \
        $(call handoff_signoff,$(1))/report.json $(call handoff_def,$(1)) $(call handoff_routed_def,$(1)) \
        $(HANDOFF_READ_$(1)) scripts/handoff_spef.py
	cmp -s $(call handoff_routed_def,$(1)) $(call handoff_def,$(1)) || \
	    { echo "handoff: FAIL $(call handoff_def,$(1)) is not the routed database's"; exit 1; }
	$(HANDOFF_RUN) python3 scripts/handoff_spef.py $(1) $(call handoff_def,$(1)) $(call handoff_signoff,$(1)) $(HANDOFF_WORK)/spef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_PVT_$(corner))) $(HANDOFF_READ_$(1))

# Write the netlist with its antenna diodes, which the parasitics name
$(HANDOFF_WORK)/netlist/$(1).v: $(call handoff_odb,$(1)) flow/common/handoff_netlist.tcl
	mkdir -p $$(@D)
	$$(call handoff_session,$(HANDOFF_WORK)/logs/netlist_$(1).log,flow/common/handoff_netlist.tcl,\
	    NETLIST_ODB=$$< NETLIST_FILE=$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Resolve the port budgets of one level, mode and corner: $(1) level, $(2) mode, $(3) corner
define handoff_constraints
$(HANDOFF_WORK)/reference/$(1)_$(2)_$(3).txt: $(call handoff_odb,$(1)) $(HANDOFF_WORK)/spef/$(1)_$(3).spef \
        constraints/$(1)_$(2).sdc $(call handoff_libs,$(1),$(3)) flow/common/handoff_reference.tcl
	mkdir -p $$(@D)
	$$(call handoff_session,$(HANDOFF_WORK)/logs/reference_$(1)_$(2)_$(3).log,flow/common/handoff_reference.tcl,\
	    REFERENCE_LIBS="$(call handoff_libs,$(1),$(3))" REFERENCE_ODB=$(call handoff_odb,$(1)) \
	    REFERENCE_SPEF=$(HANDOFF_WORK)/spef/$(1)_$(3).spef REFERENCE_SDC=constraints/$(1)_$(2).sdc \
	    REFERENCE_CORNER=$(3) REFERENCE_FILE=$$@)

$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/reference/$(1)_$(2)_$(3).txt constraints/$(1)_$(2).sdc flow/common/handoff_sdc.tcl \
        $(HANDOFF_MORE_SDC_$(1)_$(2))
	mkdir -p $$(@D)
	$(HANDOFF_RUN) tclsh flow/common/handoff_sdc.tcl constraints/$(1)_$(2).sdc $$< $$@$(call handoff_also,$(1),$(2))

$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3)_view.sdc: $(HANDOFF_WORK)/reference/$(1)_$(2)_$(3).txt constraints/$(1)_$(2).sdc flow/common/handoff_sdc.tcl \
        $(HANDOFF_MORE_SDC_$(1)_$(2))
	mkdir -p $$(@D)
	$(HANDOFF_RUN) tclsh flow/common/handoff_sdc.tcl constraints/$(1)_$(2).sdc $$< $$@ -no_driver$(call handoff_also,$(1),$(2))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_constraints,$(level),$(mode),$(corner))))))

HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_WORK)/sdc/$(level)_$(mode)_$(corner).sdc)))
HANDOFF_SPEF := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/spef/$(level)_$(corner).spef))

handoff-spef: $(HANDOFF_SPEF)
handoff-sdc: $(HANDOFF_SDC)

# Top abstract and timing views, one corner a session
# Each session reads the top's parasitics and the slice's view of its corner, and constraints
# without port drivers.
define handoff_top_view
$(HANDOFF_WORK)/views/sayama_aa_$(1).lib $(if $(filter slow,$(1)),$(HANDOFF_WORK)/views/sayama_aa.lef) &: \
        $(call handoff_odb,sayama_aa) $(HANDOFF_WORK)/spef/sayama_aa_$(1).spef \
        $(HANDOFF_WORK)/sdc/sayama_aa_func_$(1)_view.sdc $(call handoff_libs,sayama_aa,$(1)) flow/common/write_views.tcl
	mkdir -p $(HANDOFF_WORK)/views
	$$(call handoff_session,$(HANDOFF_WORK)/logs/views_sayama_aa_$(1).log,flow/common/write_views.tcl,\
	    VIEW_ODB=$(call handoff_odb,sayama_aa) VIEW_SPEF=$(HANDOFF_WORK)/spef/sayama_aa_$(1).spef \
	    VIEW_SDC=$(HANDOFF_WORK)/sdc/sayama_aa_func_$(1)_view.sdc VIEW_PLATFORM=$(HANDOFF_PLATFORM) \
	    VIEW_DIR=$(HANDOFF_WORK)/views VIEW_DESIGN=sayama_aa VIEW_CORNER=$(1) VIEW_LEF=$(if $(filter slow,$(1)),1,0) \
	    VIEW_LIBS="$(call handoff_libs,sayama_aa,$(1))")
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_view,$(corner))))

HANDOFF_TOP_VIEWS := $(HANDOFF_WORK)/views/sayama_aa.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/views/sayama_aa_$(corner).lib)
handoff-top-views: $(HANDOFF_TOP_VIEWS)

# Liberty views to hand off
# By default these are the writer's. HANDOFF_LIBERTY_DIR names the folder that make views wrote
# instead, and its functional and shift views of both levels then replace them. Write them first
# from this hand-off's netlists, parasitics and constraints.
HANDOFF_LIBERTY_DIR ?=
HANDOFF_LIBERTY = $(if $(HANDOFF_LIBERTY_DIR),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBERTY_DIR)/$(level)/$(level)$(if $(filter shift,$(mode)),_shift)_$(corner).lib))),\
    $(HANDOFF_SLICE_VIEWS)/aa_slice_*.lib $(filter %.lib,$(HANDOFF_TOP_VIEWS)))

# Collect the views
# The folder is emptied first, so that nothing of an earlier hand-off stays in it.
handoff-collect: $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_TOP_VIEWS) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/netlist/$(level).v)
	$(if $(HANDOFF_LIBERTY_DIR),ls $(HANDOFF_LIBERTY) > /dev/null)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(call handoff_gds,aa_slice) $(call handoff_gds,sayama_aa) $(HANDOFF_DIR)/
	cp $(HANDOFF_SLICE_LEF) $(filter %.lef,$(HANDOFF_TOP_VIEWS)) $(HANDOFF_DIR)/
	cp $(HANDOFF_LIBERTY) $(HANDOFF_DIR)/
	cp $(HANDOFF_WORK)/netlist/*.v $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && sha256sum * > SHA256SUMS
	ls -l $(HANDOFF_DIR)

# Read each view back in the tool that takes it
# The abstract and timing view are linked into a wrapper and timed with the hand-off
# constraints. Each hand-off SDC is read against the routed netlist and its parasitics.
# Every session fails on an error, on a warning other than one for a tied output, and on an
# unconstrained port.
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_PATHS_aa_slice := max frag_in_data[0] min frag_in_data[0] max ret_out[2] min ret_out[10]
HANDOFF_PATHS_sayama_aa := max frag_data[0] min frag_data[0] max frag_credit[3] min pix_valid max irq min irq

define handoff_check_level
$(HANDOFF_CHECK)/gds_$(1).log: $(HANDOFF_DIR)/$(1).gds $(HANDOFF_DIR)/$(1).lef scripts/handoff_check_gds.py
	@mkdir -p $$(@D)
	$(HANDOFF_RUN) $(PYTHON_EXE) scripts/handoff_check_gds.py $(HANDOFF_DIR)/$(1).gds $(1) $(HANDOFF_DIR)/$(1).lef \
	    > $$@.part 2>&1 || { cat $$@.part; exit 1; }
	@mv $$@.part $$@
	@cat $$@

HANDOFF_CHECKS += $(HANDOFF_CHECK)/gds_$(1).log
endef

define handoff_check_corner
$(HANDOFF_CHECK)/views_$(1)_$(2).log: $(HANDOFF_DIR)/$(1).lef $(HANDOFF_DIR)/$(1)_$(2).lib $(HANDOFF_DIR)/$(1).v \
        $(HANDOFF_DIR)/$(1)_func_$(2).sdc flow/common/handoff_check_views.tcl
	$$(call handoff_session,$$@,flow/common/handoff_check_views.tcl,\
	    CHECK_DESIGN=$(1) CHECK_CORNER=$(2) CHECK_WORK=$(HANDOFF_CHECK) CHECK_NETLIST=$(HANDOFF_DIR)/$(1).v \
	    CHECK_SDC=$(HANDOFF_DIR)/$(1)_func_$(2).sdc CHECK_PATHS="$(HANDOFF_PATHS_$(1))" \
	    CHECK_LEFS="$(HANDOFF_PLATFORM)/lef/sg13g2_tech.lef $(HANDOFF_PLATFORM)/lef/sg13g2_stdcell.lef $(HANDOFF_DIR)/$(1).lef" \
	    CHECK_LIBS="$(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_PVT_$(2)).lib $(HANDOFF_DIR)/$(1)_$(2).lib")

HANDOFF_CHECKS += $(HANDOFF_CHECK)/views_$(1)_$(2).log
endef

define handoff_check_sdc
$(HANDOFF_CHECK)/sdc_$(1)_$(2)_$(3).log: $(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/$(1)_$(3).spef \
        $(HANDOFF_DIR)/$(1)_$(2)_$(3).sdc flow/common/handoff_check_sdc.tcl
	$$(call handoff_session,$$@,flow/common/handoff_check_sdc.tcl,\
	    CHECK_DESIGN=$(1) CHECK_CORNER=$(3) CHECK_NETLIST=$(HANDOFF_DIR)/$(1).v \
	    CHECK_SPEF=$(HANDOFF_DIR)/$(1)_$(3).spef CHECK_SDC=$(HANDOFF_DIR)/$(1)_$(2)_$(3).sdc \
	    CHECK_LEFS="$(call handoff_lefs,$(1))" \
	    CHECK_LIBS="$(subst $(HANDOFF_SLICE_VIEWS)/,$(HANDOFF_DIR)/,$(call handoff_libs,$(1),$(3)))" \
	    CHECK_MODELS="$(if $(filter sayama_aa,$(1)),aa_slice $(HANDOFF_DIR)/aa_slice_$(3).lib $(HANDOFF_DIR)/aa_slice.v)")

HANDOFF_CHECKS += $(HANDOFF_CHECK)/sdc_$(1)_$(2)_$(3).log
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_check_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check_corner,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_check_sdc,$(level),$(mode),$(corner))))))

handoff-check: $(HANDOFF_CHECKS)
	@echo "handoff: every view read back"

# Write, collect and read back every view from the routed and signed-off layouts
# The read-back runs in a make of its own, which sees the collected files.
handoff-views: handoff-collect
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) handoff-check
