# Release 1.1: the error interrupt as a functional change of the routed top of release 1.0

# The released sources stay as they are. The patches in eco/ are applied to a copy of them,
# which the synthesis, the testbench and the sign-off of the changed top read.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_RTL_SOURCES = $(addprefix $(ECO_SRC)/,$(RTL_SOURCES))
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

STAMP_INPUTS_eco-sources := $(RTL_SOURCES) $(wildcard tb/*.sv tb/*/*.v tb/*/*.sv) $(ECO_PATCHES)

.PHONY: eco-sources eco-synth

# Copy the released RTL and testbench and apply the patches
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(STAMP_DIR)/eco-sources.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# Synthesize the patched top, with the slices as black boxes
STAMP_INPUTS_eco-synth := $(RTL_SOURCES) $(ECO_PATCHES) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk

eco-synth: $(ECO_DIR)/synth/sayama_aa.v

$(ECO_DIR)/synth/sayama_aa.v: $(STAMP_DIR)/eco-synth.sha $(ECO_SRC)/applied
	@mkdir -p $(@D)
	@echo "synthesis: sayama_aa with the interrupt patch, aa_slice as a black box"
	$(call SYNTH_LEVEL,sayama_aa,$(@D),$(TOP_SDC),aa_slice,$(ECO_RTL_SOURCES))
	@cat $(@D)/counts.rpt

# Prove the patched top's netlist equal to the patched RTL
.PHONY: eco-equiv
eco-equiv: $(ECO_DIR)/synth/sayama_aa.v
	@echo "equivalence: sayama_aa with the interrupt patch, aa_slice compared at its pins"
	rm -rf $(EQUIV_DIR)/eco && mkdir -p $(EQUIV_DIR)/eco/in
	$(call EQUIV_REFERENCE,sayama_aa,$(EQUIV_DIR)/eco/in/reference.v,aa_slice,$(ECO_RTL_SOURCES))
	$(call EQUIV_NETLIST,$<,$(EQUIV_DIR)/eco/in/netlist.v)
	cp -r $(ECO_DIR)/synth/stages $(EQUIV_DIR)/eco/in/stages
	$(call EQUIV_JOB,sayama_aa,clk axi_clk,$(EQUIV_DIR)/eco/job.yaml)
	$(call EQUIV_RUN,$(EQUIV_DIR)/eco)

# Sign off the changed top
.PHONY: eco-signoff
eco-signoff:
	$(SIGNOFF) run signoff/sayama_aa_eco.toml $(SIGNOFF_FLAGS) --out build/signoff/sayama_aa_eco

# Release 1.1 from the build of release 1.0, which make signoff leaves
# The stricter antenna check needs only the changed GDS and takes about half an hour, so it
# runs beside the sign-off run. The other checks read the sign-off run and follow it.
.PHONY: eco
eco:
	$(MAKE) eco-sources eco-synth
	$(MAKE) eco-equiv
	$(MAKE) eco-layout
	$(MAKE) eco-report
	@mkdir -p $(ECO_CHECKS); \
	{ $(MAKE) eco-antenna-strict > $(ECO_CHECKS)/antenna_strict.log 2>&1; } & antenna=$$!; \
	$(MAKE) eco-signoff; status=$$?; wait $$antenna; exit $$status
	$(MAKE) eco-handoff
	-$(MAKE) -k -j 3 $(addprefix eco-,$(filter-out antenna-strict,$(ECO_CHECK_NAMES)))
	$(MAKE) eco-checks-summary

# Print each check's result from the status that it left, and fail on any failure
.PHONY: eco-checks-summary
eco-checks-summary:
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
