# Timing views with the wires' delays

VIEWS_DIR := build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_CPUS ?= 8-10
VIEWS_RUN = nice -n 10 taskset -c $(VIEWS_CPUS)
VIEWS_LEVELS := aa_slice sayama_aa
VIEWS_MODES := func shift
VIEWS_CORNERS := slow typ fast

# Routed databases, netlists, parasitics and hand-off constraints of each level
# The parasitics and constraints are taken from VIEWS_FILES_level as LEVEL_CORNER.spef and
# LEVEL_MODE_CORNER.sdc, unless VIEWS_SPEF_level_corner or VIEWS_SDC_level_mode_corner name
# other files. The defaults are release 1.1's: the slice of release 1.0 and the changed top.
VIEWS_ODB_aa_slice ?= build/aa_slice/results/ihp-sg13g2/aa_slice/base/6_final.odb
VIEWS_NETLIST_aa_slice ?= build/handoff/aa_slice.v
VIEWS_FILES_aa_slice ?= build/handoff
VIEWS_ODB_sayama_aa ?= build/eco/final/sayama_aa.odb
VIEWS_NETLIST_sayama_aa ?= build/eco/handoff/sayama_aa.v
VIEWS_FILES_sayama_aa ?= build/eco/handoff
VIEWS_SLICES := u_slice0 u_slice1 u_slice2 u_slice3

views_spef = $(or $(VIEWS_SPEF_$(1)_$(2)),$(VIEWS_FILES_$(1))/$(1)_$(2).spef)
views_sdc = $(or $(VIEWS_SDC_$(1)_$(2)_$(3)),$(VIEWS_FILES_$(1))/$(1)_$(2)_$(3).sdc)

# View of a level, mode and corner: functional views keep the hand-off's names
views_name = $(1)$(if $(filter shift,$(2)),_shift)_$(3)
views_lib = $(VIEWS_DIR)/$(1)/$(call views_name,$(1),$(2),$(3)).lib
views_work = $(VIEWS_WORK)/$(1)_$(2)_$(3)

# Libraries of one corner
views_cells = $(HANDOFF_PLATFORM)/lib/sg13g2_stdcell_$(HANDOFF_PVT_$(1)).lib
views_srams = $(foreach sram,$(HANDOFF_SRAMS),$(HANDOFF_SRAM_VIEWS)/lib/$(sram)_$(HANDOFF_SRAM_PVT_$(1)).lib)

# Netlists and parasitics of a level's timing: the top is timed flat, with the slice's
# parasitics under each instance
views_netlists = $(if $(filter sayama_aa,$(1)),$(VIEWS_NETLIST_aa_slice)) $(VIEWS_NETLIST_$(1))
views_parasitics = $(if $(filter sayama_aa,$(1)),$(foreach slice,$(VIEWS_SLICES),$(slice) $(call views_spef,aa_slice,$(2)))) \
    - $(call views_spef,$(1),$(2))
views_spef_files = $(sort $(filter %.spef,$(call views_parasitics,$(1),$(2))))

# Drivers behind which the inputs and the clocks are timed besides the constraints' own
VIEWS_DRIVERS := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16

# Port conditions away from the hand-off constraints, reported and not judged: name, driver, its
# output pin and the load on every output in pF
VIEWS_ELSEWHERE := weak:sg13g2_inv_1:Y:0.2 strong:sg13g2_inv_16:Y:0.05

# Run one layout tool session and keep its log: $(1) log, $(2) script, $(3) settings
define views_session
	@mkdir -p $(dir $(1))
	$(3) $(VIEWS_RUN) $(LAYOUT_SCRIPT) $(2) > $(1).part 2>&1 || { tail -20 $(1).part; exit 1; }
	@mv $(1).part $(1)
	@grep -h '^views:' $(1)
endef

# Time a view in a wrapper: $(1) level, $(2) mode, $(3) corner, $(4) view, $(5) table, $(6) more settings
define views_measure
	$(call views_session,$(5).log,flow/common/view_arcs.tcl,\
	    ARCS_DESIGN=$(1) ARCS_LIBS="$(call views_cells,$(3))" ARCS_VIEW=$(4) \
	    ARCS_NETLISTS=$(VIEWS_NETLIST_$(1)) ARCS_SDC=$(call views_sdc,$(1),$(2),$(3)) ARCS_OUT=$(5) $(6))
endef
VIEWS_CONDITIONS = ARCS_DRIVERS="$(VIEWS_DRIVERS)" ARCS_CLOCK_DRIVERS="$(VIEWS_DRIVERS)"

.PHONY: views views-check views-selftest views-elsewhere

# One level, mode and corner: $(1) level, $(2) mode, $(3) corner
# The writer gives the view's pins, arcs and tables. The netlist with its parasitics is timed
# at the hand-off constraints and behind other drivers, flat for the top, and so is the
# writer's view in a wrapper. Each table is shifted by the difference, then once more by what
# is left at the hand-off constraints.
define views_level
$(call views_work,$(1),$(2),$(3))/view.sdc: $(call views_sdc,$(1),$(2),$(3))
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell ' $$< > $$@.part
	! grep -q set_driving_cell $$@.part
	cmp -s $$< $$@.part && { echo "views: FAIL $$< has no driving cell to leave out"; exit 1; } || mv $$@.part $$@

$(call views_work,$(1),$(2),$(3))/model.lib: $(call views_work,$(1),$(2),$(3))/view.sdc $(VIEWS_ODB_$(1)) \
        $(call views_spef,$(1),$(3)) $(if $(filter sayama_aa,$(1)),$(call views_lib,aa_slice,$(2),$(3))) \
        flow/common/view_model.tcl
	$$(call views_session,$$(@D)/model.log,flow/common/view_model.tcl,\
	    MODEL_LIBS="$(call views_cells,$(3)) $(if $(filter sayama_aa,$(1)),$(call views_lib,aa_slice,$(2),$(3)),$(call views_srams,$(3)))" \
	    MODEL_ODB=$(VIEWS_ODB_$(1)) MODEL_SPEF=$(call views_spef,$(1),$(3)) MODEL_SDC=$$< \
	    MODEL_NAME=$(call views_name,$(1),$(2),$(3)) MODEL_DESIGN=$(1) MODEL_FILE=$$@)

$(call views_work,$(1),$(2),$(3))/truth.txt: $(call views_netlists,$(1)) $(call views_spef_files,$(1),$(3)) \
        $(call views_sdc,$(1),$(2),$(3)) flow/common/view_arcs.tcl
	$$(call views_session,$$@.log,flow/common/view_arcs.tcl,\
	    ARCS_DESIGN=$(1) ARCS_LIBS="$(call views_cells,$(3)) $(call views_srams,$(3))" \
	    ARCS_NETLISTS="$(call views_netlists,$(1))" ARCS_SPEF="$(strip $(call views_parasitics,$(1),$(3)))" \
	    ARCS_SDC=$(call views_sdc,$(1),$(2),$(3)) ARCS_OUT=$$@ $(VIEWS_CONDITIONS))

$(call views_work,$(1),$(2),$(3))/model_arcs.txt: $(call views_work,$(1),$(2),$(3))/model.lib $(VIEWS_NETLIST_$(1)) \
        $(call views_sdc,$(1),$(2),$(3)) flow/common/view_arcs.tcl
	$$(call views_measure,$(1),$(2),$(3),$$<,$$@,$(VIEWS_CONDITIONS))

$(call views_work,$(1),$(2),$(3))/stage.lib: $(call views_work,$(1),$(2),$(3))/model.lib \
        $(call views_work,$(1),$(2),$(3))/truth.txt $(call views_work,$(1),$(2),$(3))/model_arcs.txt scripts/liberty_views.py
	python3 scripts/liberty_views.py --model $$< --truth $$(@D)/truth.txt --measured $$(@D)/model_arcs.txt \
	    --sdc $(call views_sdc,$(1),$(2),$(3)) --title "$(1) $(2) $(3)" --out $$@

$(call views_work,$(1),$(2),$(3))/stage_arcs.txt: $(call views_work,$(1),$(2),$(3))/stage.lib $(VIEWS_NETLIST_$(1)) \
        $(call views_sdc,$(1),$(2),$(3)) flow/common/view_arcs.tcl
	$$(call views_measure,$(1),$(2),$(3),$$<,$$@,)

$(call views_lib,$(1),$(2),$(3)): $(call views_work,$(1),$(2),$(3))/stage.lib \
        $(call views_work,$(1),$(2),$(3))/truth.txt $(call views_work,$(1),$(2),$(3))/stage_arcs.txt scripts/liberty_views.py
	@mkdir -p $$(@D)
	python3 scripts/liberty_views.py --reference-only --model $$< --truth $(call views_work,$(1),$(2),$(3))/truth.txt \
	    --measured $(call views_work,$(1),$(2),$(3))/stage_arcs.txt --sdc $(call views_sdc,$(1),$(2),$(3)) \
	    --title "$(1) $(2) $(3)" --out $$@

# Time the finished view for the read-back
$(call views_work,$(1),$(2),$(3))/view_arcs.txt: $(call views_lib,$(1),$(2),$(3)) $(VIEWS_NETLIST_$(1)) \
        $(call views_sdc,$(1),$(2),$(3)) flow/common/view_arcs.tcl
	$$(call views_measure,$(1),$(2),$(3),$$<,$$@,$(VIEWS_CONDITIONS))

VIEWS_LIBS += $(call views_lib,$(1),$(2),$(3))
VIEWS_ROWS += $(1)/$(2)/$(3):$(call views_work,$(1),$(2),$(3))/truth.txt:$(call views_work,$(1),$(2),$(3))/view_arcs.txt
VIEWS_TABLES += $(call views_work,$(1),$(2),$(3))/truth.txt $(call views_work,$(1),$(2),$(3))/view_arcs.txt
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
    $(eval $(call views_level,$(level),$(mode),$(corner))))))

# Write every view
views: $(VIEWS_LIBS)
	@ls -l $(VIEWS_LIBS)

# Read every view back against its netlist, flat for the top
# An arc fails when the view reads it more than 5 ps optimistic or 25 ps pessimistic, or has it
# alone or lacks it, and a clock tree arc when it is off by more than 5 ps.
views-check: $(VIEWS_TABLES)
	python3 scripts/view_arcs.py --details $(VIEWS_WORK)/check_details.txt $(VIEWS_ROWS)

# Show the read-back failing on release 1.1's functional views, whose slice views the writer
# wrote from the layout flow's own extraction
VIEWS_RELEASE_aa_slice ?= build/aa_slice/views
VIEWS_RELEASE_sayama_aa ?= build/eco/handoff

define views_selftest
$(VIEWS_WORK)/selftest/$(1)_$(2)_arcs.txt: $(VIEWS_RELEASE_$(1))/$(1)_$(2).lib $(VIEWS_NETLIST_$(1)) \
        $(call views_sdc,$(1),func,$(2)) flow/common/view_arcs.tcl
	$$(call views_measure,$(1),func,$(2),$$<,$$@,)

VIEWS_SELFTEST_ROWS += $(1)/func/$(2):$(call views_work,$(1),func,$(2))/truth.txt:$(VIEWS_WORK)/selftest/$(1)_$(2)_arcs.txt
VIEWS_SELFTEST_TABLES += $(call views_work,$(1),func,$(2))/truth.txt $(VIEWS_WORK)/selftest/$(1)_$(2)_arcs.txt
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_selftest,$(level),$(corner)))))

views-selftest: $(VIEWS_SELFTEST_TABLES)
	@python3 scripts/view_arcs.py $(VIEWS_SELFTEST_ROWS) | tee $(VIEWS_WORK)/selftest/check.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 1 ] && grep -q '^views: FAIL' $(VIEWS_WORK)/selftest/check.log; then \
	    echo "views self-test: PASS, the read-back fails on release 1.1's views"; \
	else \
	    echo "views self-test: FAIL, the read-back did not fail on release 1.1's views (exit $$status)"; exit 1; \
	fi

# Report the views away from the hand-off constraints, not judged
# Each level is timed behind other drivers and loads, its view in a wrapper and its netlist, and
# the top's netlist with the slice's views in place of the slices is compared with flat timing.
define views_elsewhere
$(call views_work,$(1),$(2),$(3))/$(4)_truth.txt: $(call views_netlists,$(1)) $(call views_spef_files,$(1),$(3)) \
        $(call views_sdc,$(1),$(2),$(3)) flow/common/view_arcs.tcl
	$$(call views_session,$$@.log,flow/common/view_arcs.tcl,\
	    ARCS_DESIGN=$(1) ARCS_LIBS="$(call views_cells,$(3)) $(call views_srams,$(3))" \
	    ARCS_NETLISTS="$(call views_netlists,$(1))" ARCS_SPEF="$(strip $(call views_parasitics,$(1),$(3)))" \
	    ARCS_SDC=$(call views_sdc,$(1),$(2),$(3)) ARCS_OUT=$$@ ARCS_DRIVER="$(5)" ARCS_LOAD=$(6))

$(call views_work,$(1),$(2),$(3))/$(4)_view.txt: $(call views_lib,$(1),$(2),$(3)) $(VIEWS_NETLIST_$(1)) \
        $(call views_sdc,$(1),$(2),$(3)) flow/common/view_arcs.tcl
	$$(call views_measure,$(1),$(2),$(3),$$<,$$@,ARCS_DRIVER="$(5)" ARCS_LOAD=$(6))

VIEWS_ELSEWHERE_ROWS += $(1)/$(2)/$(3)/$(4):$(call views_work,$(1),$(2),$(3))/$(4)_truth.txt:$(call views_work,$(1),$(2),$(3))/$(4)_view.txt
VIEWS_ELSEWHERE_TABLES += $(call views_work,$(1),$(2),$(3))/$(4)_truth.txt $(call views_work,$(1),$(2),$(3))/$(4)_view.txt
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(foreach condition,$(VIEWS_ELSEWHERE),\
    $(eval $(call views_elsewhere,$(level),func,$(corner),$(word 1,$(subst :, ,$(condition))),\
        $(wordlist 2,3,$(subst :, ,$(condition))),$(word 4,$(subst :, ,$(condition))))))))

define views_slices_in_top
$(call views_work,sayama_aa,$(1),$(2))/slice_views_arcs.txt: $(call views_lib,aa_slice,$(1),$(2)) $(VIEWS_NETLIST_sayama_aa) \
        $(call views_spef,sayama_aa,$(2)) $(call views_sdc,sayama_aa,$(1),$(2)) flow/common/view_arcs.tcl
	$$(call views_session,$$@.log,flow/common/view_arcs.tcl,\
	    ARCS_DESIGN=sayama_aa ARCS_LIBS="$(call views_cells,$(2)) $$<" ARCS_NETLISTS=$(VIEWS_NETLIST_sayama_aa) \
	    ARCS_SPEF="- $(call views_spef,sayama_aa,$(2))" ARCS_SDC=$(call views_sdc,sayama_aa,$(1),$(2)) ARCS_OUT=$$@)

VIEWS_ELSEWHERE_ROWS += sayama_aa/$(1)/$(2)/slice-views:$(call views_work,sayama_aa,$(1),$(2))/truth.txt:$(call views_work,sayama_aa,$(1),$(2))/slice_views_arcs.txt
VIEWS_ELSEWHERE_TABLES += $(call views_work,sayama_aa,$(1),$(2))/truth.txt $(call views_work,sayama_aa,$(1),$(2))/slice_views_arcs.txt
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_slices_in_top,$(mode),$(corner)))))

views-elsewhere: $(VIEWS_ELSEWHERE_TABLES)
	python3 scripts/view_arcs.py --report-only --details $(VIEWS_WORK)/elsewhere_details.txt $(VIEWS_ELSEWHERE_ROWS)
