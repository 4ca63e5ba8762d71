# Release 1.1: hand-off views and project checks of the changed top

# Changed top and its sign-off run
ECO_ODB ?= $(ECO_DIR)/final/sayama_aa.odb
ECO_DEF ?= $(ECO_DIR)/final/sayama_aa.def
ECO_ROUTED_DEF ?= $(ECO_VARIANT_RESULTS)/6_final.def
ECO_NETLIST ?= $(ECO_DIR)/final/sayama_aa.v
ECO_GDS ?= $(ECO_DIR)/final/sayama_aa.gds
ECO_SIGNOFF ?= build/signoff/sayama_aa_eco
ECO_SLICE_SIGNOFF ?= build/signoff/aa_slice

# Constraints that the change adds to each mode, and its new ports
ECO_MORE_SDC_func ?= constraints/sayama_aa_irq_func.sdc
ECO_MORE_SDC_shift ?= constraints/sayama_aa_irq_shift.sdc
ECO_OUTPUTS ?= irq
ECO_HANDOFF_PATHS ?= max irq min irq

ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_HANDOFF_WORK := $(ECO_DIR)/handoff_work
ECO_CHECKS := $(ECO_DIR)/checks

.PHONY: eco-handoff eco-checks

# Write the hand-off views with the rules of both levels, the top's pointed at the change
# The slice's views come from its release layout and sign-off run as before. The top's
# sign-off run must also have read the changed GDS, and the read-back reports irq's paths.
ECO_HANDOFF_SETTINGS = HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_WORK=$(ECO_HANDOFF_WORK) \
    HANDOFF_ODB_sayama_aa=$(ECO_ODB) HANDOFF_ROUTED_DEF_sayama_aa=$(ECO_ROUTED_DEF) \
    HANDOFF_DEF_sayama_aa=$(ECO_DEF) HANDOFF_GDS_sayama_aa=$(ECO_GDS) HANDOFF_SIGNOFF_sayama_aa=$(ECO_SIGNOFF) \
    $(foreach mode,func shift,'HANDOFF_MORE_SDC_sayama_aa_$(mode)=$(ECO_MORE_SDC_$(mode))') \
    'HANDOFF_READ_sayama_aa=$(HANDOFF_READ_sayama_aa) $(ECO_GDS)' \
    'HANDOFF_PATHS_sayama_aa=$(HANDOFF_PATHS_sayama_aa) $(ECO_HANDOFF_PATHS)'

eco-handoff:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(ECO_HANDOFF_SETTINGS) handoff-views

# Project checks
# Every check runs, so that one failure does not hide another, and each leaves its exit
# status for the summary.
ECO_CHECK_NAMES := scan-shift flat-timing latency-split latency-split-routed reset-xcheck antenna-strict

eco-checks:
	@mkdir -p $(ECO_CHECKS)
	@rm -f $(foreach name,$(ECO_CHECK_NAMES),$(ECO_CHECKS)/$(name).status)
	-@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix eco-,$(ECO_CHECK_NAMES))
	@failed=0; \
	for name in $(ECO_CHECK_NAMES); do \
	    status=$$(cat $(ECO_CHECKS)/$$name.status 2> /dev/null || echo none); \
	    case $$status in \
	        0) echo "eco $$name: PASS" ;; \
	        none) echo "eco $$name: FAIL, no result"; failed=1 ;; \
	        *) echo "eco $$name: FAIL, exit $$status"; failed=1 ;; \
	    esac; \
	done; \
	exit $$failed

# Run one check and keep its exit status: $(1) name, $(2) command, $(3) prerequisites
define eco_check
.PHONY: eco-$(1)
eco-$(1): $(3)
	@mkdir -p $(ECO_CHECKS)
	@rm -f $(ECO_CHECKS)/$(1).status
	$(2); status=$$$$?; echo $$$$status > $(ECO_CHECKS)/$(1).status; exit $$$$status
endef

# Scan shift of every chain of the changed top
# The chains are traced in the routed layout, so a chain that gains the new flops is shifted
# at its new length. Every scan flop of the top must then lie on a traced chain.
ECO_SCAN_WORK := $(ECO_CHECKS)/scan_shift

$(eval $(call eco_check,scan-shift,\
    $(CHECK_ENV) SCAN_TRACE="$(SCAN_TRACE)" SCAN_SIM="$(SCAN_SIM)" SCAN_SLICE_LEF=$(abspath $(SCAN_SLICE_LEF)) \
        scripts/scan_shift.sh sayama_aa $(ECO_DEF) $(ECO_SCAN_WORK) && \
    flops=$$$$(grep -cE '^ *sg13g2_sdf[a-z0-9_]+ ' $(ECO_SCAN_WORK)/netlist.v) && \
    chained=$$$$(awk '$$$$2 == "ok" { sum += $$$$3 } END { print sum + 0 }' $(ECO_SCAN_WORK)/chains.txt) && \
    echo "scan shift: $$$$chained of $$$$flops scan flops of sayama_aa on the traced chains" && \
    test "$$$$flops" -gt 0 -a "$$$$chained" -eq "$$$$flops"))

# Flat timing of the release slice with the changed top, irq with its budget
$(eval $(call eco_check,flat-timing,\
    $(CHECK_ENV) FLAT_TIMING_RUN="$(FLAT_TIMING_RUN)" \
        $(foreach mode,func shift,FLAT_SDC_$(mode)="$(abspath constraints/sayama_aa_$(mode).sdc $(ECO_MORE_SDC_$(mode)))") \
        FLAT_OUTPUTS="$(ECO_OUTPUTS)" \
        scripts/flat_timing.sh $(ECO_SLICE_SIGNOFF) $(ECO_SIGNOFF) $(ECO_CHECKS)/flat_timing))

# Latency split on the patched RTL, and on the changed top's routed netlist with the release slice's
$(eval $(call eco_check,latency-split,\
    LATENCY_WORK=$(abspath $(ECO_CHECKS)/latency_split) scripts/latency_split.sh $(ECO_RTL_SOURCES),\
    $(ECO_SRC)/applied))

$(eval $(call eco_check,latency-split-routed,\
    LATENCY_WORK=$(abspath $(ECO_CHECKS)/latency_split_routed) LATENCY_SIM="$(SCAN_SIM)" \
        scripts/latency_split.sh --netlist $(ECO_NETLIST) $(LATENCY_SLICE_NETLIST)))

# Reset check on the patched RTL, with irq among the control outputs
# The released bench has no irq, so eco/checks.patch is applied to a copy of it.
ECO_CHECK_BENCHES := scripts/reset_xcheck_tb.sv
ECO_BENCH := $(ECO_CHECKS)/bench

$(ECO_BENCH)/applied: $(ECO_CHECK_BENCHES) eco/checks.patch
	rm -rf $(@D) && mkdir -p $(@D)
	cp --parents $(ECO_CHECK_BENCHES) $(@D)/
	patch -p1 --no-backup-if-mismatch -d $(@D) < eco/checks.patch
	touch $@

$(eval $(call eco_check,reset-xcheck,\
    RESET_WORK=$(abspath $(ECO_CHECKS)/reset_xcheck) RESET_BENCH=$(abspath $(ECO_BENCH)/scripts/reset_xcheck_tb.sv) \
        scripts/reset_xcheck.sh $(ECO_RTL_SOURCES),\
    $(ECO_SRC)/applied $(ECO_BENCH)/applied))

# Stricter antenna check of the changed top's merged GDS, about half an hour on one core
$(eval $(call eco_check,antenna-strict,\
    nice -n 10 taskset -c $(ANTENNA_CPU) scripts/antenna_strict.sh $(ECO_GDS) sayama_aa $(ECO_CHECKS)/antenna_strict))
