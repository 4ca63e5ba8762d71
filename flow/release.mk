# Release 1.2: sign-off, timing views, hand-off and checks of the filled layouts

FILL_CHECKS := $(FILL_BUILD)/checks
FILL_HANDOFF := $(FILL_BUILD)/handoff
FILL_HANDOFF_WORK := $(FILL_BUILD)/handoff_work
FILL_SIGNOFF_aa_slice := build/signoff/aa_slice_fill
FILL_SIGNOFF_sayama_aa := build/signoff/sayama_aa_fill
FILL_SLICE_VIEWS := $(VIEWS_DIR)/aa_slice
FILL_SLICE_LEF := build/aa_slice/views/aa_slice.lef

# The hand-off finds each file among the sign-off run's inputs by the path that the
# configuration gives, so these paths stay relative to the checkout as they are there.
FILL_SLICE_FILES := build/fill/aa_slice
FILL_TOP_FILES := build/fill/sayama_aa

.PHONY: fill fill-slice-part fill-top-part fill-signoff-aa_slice fill-signoff-sayama_aa fill-slice-views fill-views fill-handoff fill-checks \
    fill-checks-summary release

# Sign off a filled level
fill-signoff-aa_slice fill-signoff-sayama_aa: fill-signoff-%:
	$(SIGNOFF) run signoff/$*_fill.toml $(SIGNOFF_FLAGS) --out $(FILL_SIGNOFF_$*)

# Hand-off of both filled levels
# Each level takes its database, DEF, GDS and parasitics from its filled layout and sign-off
# run, and the Liberty views from make views. The top's sign-off must have read the filled
# slice's GDS and the new slice views.
FILL_HANDOFF_SETTINGS = HANDOFF_DIR=$(FILL_HANDOFF) HANDOFF_WORK=$(FILL_HANDOFF_WORK) \
    HANDOFF_ODB_aa_slice=$(FILL_SLICE_FILES)/aa_slice.odb HANDOFF_ROUTED_DEF_aa_slice=$(FILL_SLICE_FILES)/results/ihp-sg13g2/aa_slice/$(FILL_VARIANT)/6_final.def \
    HANDOFF_DEF_aa_slice=$(FILL_SLICE_FILES)/aa_slice.def HANDOFF_GDS_aa_slice=$(FILL_SLICE_FILES)/aa_slice.gds \
    HANDOFF_SIGNOFF_aa_slice=$(FILL_SIGNOFF_aa_slice) \
    HANDOFF_ODB_sayama_aa=$(FILL_TOP_FILES)/sayama_aa.odb HANDOFF_ROUTED_DEF_sayama_aa=$(FILL_TOP_FILES)/results/ihp-sg13g2/sayama_aa/$(FILL_VARIANT)/6_final.def \
    HANDOFF_DEF_sayama_aa=$(FILL_TOP_FILES)/sayama_aa.def HANDOFF_GDS_sayama_aa=$(FILL_TOP_FILES)/sayama_aa.gds \
    HANDOFF_SIGNOFF_sayama_aa=$(FILL_SIGNOFF_sayama_aa) \
    $(foreach mode,func shift,'HANDOFF_MORE_SDC_sayama_aa_$(mode)=$(ECO_MORE_SDC_$(mode))') \
    HANDOFF_SLICE_VIEWS=$(FILL_SLICE_VIEWS) HANDOFF_SLICE_LEF=$(FILL_SLICE_LEF) \
    'HANDOFF_READ_sayama_aa=$(FILL_SLICE_FILES)/aa_slice.gds $(FILL_SLICE_LEF) $(foreach corner,$(HANDOFF_CORNERS),$(FILL_SLICE_VIEWS)/aa_slice_$(corner).lib) $(FILL_TOP_FILES)/sayama_aa.gds' \
    'HANDOFF_PATHS_sayama_aa=$(HANDOFF_PATHS_sayama_aa) $(ECO_HANDOFF_PATHS)' \
    HANDOFF_LIBERTY_DIR=$(VIEWS_DIR)

# Views of both filled levels from the hand-off's netlists, parasitics and constraints
FILL_VIEWS_SETTINGS = $(foreach level,$(VIEWS_LEVELS),VIEWS_NETLIST_$(level)=$(FILL_HANDOFF_WORK)/netlist/$(level).v \
        $(foreach corner,$(VIEWS_CORNERS),VIEWS_SPEF_$(level)_$(corner)=$(FILL_HANDOFF_WORK)/spef/$(level)_$(corner).spef \
            $(foreach mode,$(VIEWS_MODES),VIEWS_SDC_$(level)_$(mode)_$(corner)=$(FILL_HANDOFF_WORK)/sdc/$(level)_$(mode)_$(corner).sdc))) \
    VIEWS_ODB_aa_slice=$(FILL_SLICE)/aa_slice.odb VIEWS_ODB_sayama_aa=$(FILL_TOP)/sayama_aa.odb

fill_handoff_level = $(FILL_HANDOFF_WORK)/netlist/$(1).v \
    $(foreach corner,$(HANDOFF_CORNERS),$(FILL_HANDOFF_WORK)/spef/$(1)_$(corner).spef \
        $(foreach mode,$(HANDOFF_MODES),$(FILL_HANDOFF_WORK)/sdc/$(1)_$(mode)_$(corner).sdc))
# The views' sessions each take one thread, so as many run at once as VIEWS_CPUS has cores.
FILL_VIEWS_JOBS ?= 3

fill_views_level = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(call views_lib,$(1),$(mode),$(corner))))

# Write the slice's views, which the top's sign-off reads
fill-slice-views:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(FILL_HANDOFF_SETTINGS) $(call fill_handoff_level,aa_slice)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(FILL_VIEWS_JOBS) $(FILL_VIEWS_SETTINGS) $(call fill_views_level,aa_slice)

# Write the top's views, collect the hand-off and read every file back
fill-handoff:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(FILL_HANDOFF_SETTINGS) $(call fill_handoff_level,sayama_aa)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(FILL_VIEWS_JOBS) $(FILL_VIEWS_SETTINGS) $(call fill_views_level,sayama_aa)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(FILL_HANDOFF_SETTINGS) handoff-views

# Project checks of the filled layouts
# Each check runs, so that one failure does not hide another, and leaves its exit status.
FILL_CHECK_NAMES := views-check views-selftest compare-selftest density-slice density-top density-selftest fill-timing-slice \
    fill-timing-top flat-timing flat-timing-fill antenna-strict

define fill_check
.PHONY: fill-check-$(1)
fill-check-$(1):
	@mkdir -p $(FILL_CHECKS)
	@rm -f $(FILL_CHECKS)/$(1).status
	$(2) > $(FILL_CHECKS)/$(1).log 2>&1; status=$$$$?; echo $$$$status > $(FILL_CHECKS)/$(1).status; \
	    grep -h '^views\|^compare\|^density\|^slack\|^flat timing\|^antenna' $(FILL_CHECKS)/$(1).log | tail -20; exit $$$$status
endef

FILL_SUBMAKE = $(MAKE) -f $(firstword $(MAKEFILE_LIST))
$(foreach name,views-check views-selftest,$(eval $(call fill_check,$(name),$(FILL_SUBMAKE) $(FILL_VIEWS_SETTINGS) $(name))))
$(foreach name,compare-selftest density-slice density-top density-selftest fill-timing-slice fill-timing-top,\
    $(eval $(call fill_check,$(name),$(FILL_SUBMAKE) $(name))))

# Flat timing of both filled levels, once with sign-off's parasitics and once with the fill
# as grounded metal
# Sign-off's extraction leaves the fill out, and the grounded fill loads every wire more than
# floating fill does but also delays the capture clocks, so each bounds some paths and both
# must pass. The grounded parasitics are those of make fill-timing-slice and fill-timing-top,
# which run first.
FILL_FLAT := $(FILL_CHECKS)/flat_parasitics

$(FILL_FLAT)/ready: $(FILL_SLICE)/timing/summary.txt $(FILL_TOP)/timing/summary.txt
	rm -rf $(FILL_FLAT) && mkdir -p $(FILL_FLAT)/aa_slice $(FILL_FLAT)/sayama_aa
	cp $(FILL_SLICE)/aa_slice.v $(FILL_FLAT)/aa_slice/aa_slice.v
	cp $(FILL_TOP)/sayama_aa.v $(FILL_FLAT)/sayama_aa/sayama_aa.v
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    cp $(FILL_SLICE)/timing/grounded_fill_$$corner.spef $(FILL_FLAT)/aa_slice/$${corner%%_*}.spef && \
	    cp $(FILL_TOP)/timing/grounded_fill_$$corner.spef $(FILL_FLAT)/sayama_aa/$${corner%%_*}.spef || exit 1; \
	done
	touch $@

FILL_FLAT_ENV = $(CHECK_ENV) FLAT_TIMING_RUN="$(FLAT_TIMING_RUN)" \
    $(foreach mode,func shift,FLAT_SDC_$(mode)="$(abspath constraints/sayama_aa_$(mode).sdc $(ECO_MORE_SDC_$(mode)))") \
    FLAT_OUTPUTS="$(ECO_OUTPUTS)"

$(eval $(call fill_check,flat-timing,\
    $(FILL_FLAT_ENV) scripts/flat_timing.sh $(FILL_SIGNOFF_aa_slice) $(FILL_SIGNOFF_sayama_aa) $(FILL_CHECKS)/flat_timing))

$(eval $(call fill_check,flat-timing-fill,\
    $(FILL_SUBMAKE) $(FILL_FLAT)/ready && \
    $(FILL_FLAT_ENV) scripts/flat_timing.sh $(FILL_FLAT)/aa_slice $(FILL_FLAT)/sayama_aa $(FILL_CHECKS)/flat_timing_fill))

# Stricter antenna check of the filled top's merged GDS, about half an hour on one core
$(eval $(call fill_check,antenna-strict,\
    nice -n 10 taskset -c $(ANTENNA_CPU) scripts/antenna_strict.sh $(FILL_TOP)/sayama_aa.gds sayama_aa $(FILL_CHECKS)/antenna_strict))

fill-checks:
	-@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix fill-check-,$(FILL_CHECK_NAMES))
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) fill-checks-summary

# Print each check's result from the status that it left, and fail on any failure
fill-checks-summary:
	@failed=0; \
	for level in aa_slice sayama_aa; do \
	    verdict=$$(grep -h '^SIGNOFF ' $(FILL_CHECKS)/signoff-$$level.log 2> /dev/null | tail -1); \
	    status=$$(cat $(FILL_CHECKS)/signoff-$$level.status 2> /dev/null || echo none); \
	    echo "fill sign-off $${level}_fill: exit $$status, $${verdict:-no verdict line}"; \
	    case "$$status $$verdict" in "0 SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	done; \
	for name in $(FILL_CHECK_NAMES); do \
	    status=$$(cat $(FILL_CHECKS)/$$name.status 2> /dev/null || echo none); \
	    case $$status in \
	        0) echo "fill $$name: PASS" ;; \
	        none) echo "fill $$name: FAIL, no result"; failed=1 ;; \
	        *) echo "fill $$name: FAIL, exit $$status"; failed=1 ;; \
	    esac; \
	done; \
	exit $$failed

# Sign off a filled level and go on
# A sign-off run that does not pass leaves its verdict and exit status for the summary, so that
# the views, the hand-off and the checks of both levels still run after it. Under --release the
# filled levels end FAIL on the open item of signoff/pending, and the summary says so.
fill-signoff-step-%:
	@mkdir -p $(FILL_CHECKS); rm -f $(FILL_CHECKS)/signoff-$*.status $(FILL_CHECKS)/signoff-$*.log
	{ $(MAKE) fill-signoff-$*; echo $$? > $(FILL_CHECKS)/signoff-$*.status; } 2>&1 | tee $(FILL_CHECKS)/signoff-$*.log

# The slice's part: its fill, sign-off and views, which need only release 1.0's slice
fill-slice-part:
	$(MAKE) fill-slice
	$(MAKE) fill-signoff-step-aa_slice
	$(MAKE) fill-slice-views

# The top's part: it needs the slice's part and release 1.1's changed top
# The checks that need only the filled GDS files, DEFs and the slice's views run beside the
# top's sign-off run, in three groups on their own cores: the stricter antenna check and the
# DEF comparison's self-test on ANTENNA_CPU, the density checks on FILL_CPUS, and the timing
# with the fill counted on FILL_TIMING_CPUS (by default the views' cores, which are idle
# then). The checks that read the sign-off run or the top's views follow the hand-off.
FILL_TIMING_CPUS ?= $(VIEWS_CPUS)
FILL_BESIDE_ANTENNA := antenna-strict compare-selftest
FILL_BESIDE_DENSITY := density-top density-slice density-selftest
FILL_BESIDE_TIMING := fill-timing-slice fill-timing-top
FILL_AFTER := $(filter-out $(FILL_BESIDE_ANTENNA) $(FILL_BESIDE_DENSITY) $(FILL_BESIDE_TIMING),$(FILL_CHECK_NAMES))

fill-top-part:
	$(MAKE) fill-top
	@mkdir -p $(FILL_CHECKS); \
	{ $(MAKE) -k $(addprefix fill-check-,$(FILL_BESIDE_ANTENNA)) > $(FILL_CHECKS)/beside_antenna.log 2>&1; } & antenna=$$!; \
	{ $(MAKE) -k $(addprefix fill-check-,$(FILL_BESIDE_DENSITY)) > $(FILL_CHECKS)/beside_density.log 2>&1; } & density=$$!; \
	{ $(MAKE) -k FILL_CPUS=$(FILL_TIMING_CPUS) $(addprefix fill-check-,$(FILL_BESIDE_TIMING)) \
	    > $(FILL_CHECKS)/beside_timing.log 2>&1; } & timing=$$!; \
	$(MAKE) fill-signoff-step-sayama_aa; wait $$antenna $$density $$timing; \
	cat $(FILL_CHECKS)/beside_antenna.log $(FILL_CHECKS)/beside_density.log $(FILL_CHECKS)/beside_timing.log | \
	    grep -h '^views\|^compare\|^density\|^slack\|^flat timing\|^antenna' || true
	$(MAKE) fill-handoff
	-$(MAKE) -k $(addprefix fill-check-,$(FILL_AFTER))
	$(MAKE) fill-checks-summary

# Release 1.2 from the build of release 1.1, which make eco leaves
fill:
	$(MAKE) fill-slice-part
	$(MAKE) fill-top-part

# Every release from an empty build: release 1.0, its change to release 1.1, and the fill of
# both levels
# The slice's fill part needs only release 1.0, so it runs beside the change; its output goes to
# a log that is printed when it ends.
RELEASE_LOG := build/release
release:
	$(MAKE) signoff
	@mkdir -p $(RELEASE_LOG); rm -f $(RELEASE_LOG)/fill-slice-part.status; \
	{ $(MAKE) fill-slice-part > $(RELEASE_LOG)/fill-slice-part.log 2>&1; \
	    echo $$? > $(RELEASE_LOG)/fill-slice-part.status; } & slice=$$!; \
	$(MAKE) eco; status=$$?; wait $$slice; \
	cat $(RELEASE_LOG)/fill-slice-part.log; \
	test "$$(cat $(RELEASE_LOG)/fill-slice-part.status)" = 0 || { echo "release: the slice's fill part failed"; exit 1; }; \
	exit $$status
	$(MAKE) fill-top-part

# Show the fill stage's DEF comparison failing on bad inputs: the filled slice with one signal
# wire moved by one track, the unfilled slice with no fill added, and a start that already
# holds fill
FILL_COMPARE_TEST := $(FILL_BUILD)/compare_selftest
.PHONY: compare-selftest
compare-selftest: $(FILL_SLICE)/aa_slice.gds
	@rm -rf $(FILL_COMPARE_TEST) && mkdir -p $(FILL_COMPARE_TEST)
	awk '/^NETS /{nets=1} nets && !moved && /NEW Metal3 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/ \
	    {x = $$4 + 480; sub(/\( [0-9]+ /, "( " x " "); moved=1} {print}' $(FILL_SLICE)/aa_slice.def > $(FILL_COMPARE_TEST)/moved.def
	! cmp -s $(FILL_SLICE)/aa_slice.def $(FILL_COMPARE_TEST)/moved.def
	@failed=0; \
	for case in "moved $(FILL_SLICE_START_DEF) $(FILL_COMPARE_TEST)/moved.def" \
	    "unfilled $(FILL_SLICE_START_DEF) $(FILL_SLICE_START_DEF)" \
	    "filled-start $(FILL_SLICE)/aa_slice.def $(FILL_SLICE)/aa_slice.def"; do \
	    set -- $$case; \
	    $(PYTHON_EXE) scripts/fill_compare.py $$2 $$3 $(FILL_COMPARE_TEST)/$$1.txt > $(FILL_COMPARE_TEST)/$$1.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q '^fill compare: FAIL' $(FILL_COMPARE_TEST)/$$1.txt; then \
	        echo "compare selftest: $$1 fails, as it must"; \
	    else \
	        echo "compare selftest: FAIL, $$1 was not failed (exit $$status)"; failed=1; \
	    fi; \
	done; \
	test $$failed = 0 && echo "compare selftest: PASS"
