# Scan shift simulation and flat timing

# Layouts to check, routed when they exist
# A folder of a sign-off run (layout/final.v, parasitics/CORNER.spef) serves as well as the
# flow's final folder.
SCAN_SLICE_LAYOUT ?= $(firstword $(wildcard build/aa_slice/final/aa_slice.v build/aa_slice/final/aa_slice.def) \
    build/aa_slice/placed/aa_slice.def)
SCAN_TOP_LAYOUT ?= $(firstword $(wildcard build/sayama_aa/final/sayama_aa.v build/sayama_aa/final/sayama_aa.def) \
    build/sayama_aa/placed/sayama_aa.def)
SCAN_SLICE_LEF ?= $(firstword $(wildcard build/aa_slice/final/aa_slice.lef) build/aa_slice/placed/aa_slice.lef)
FLAT_SLICE_DIR ?= build/signoff/aa_slice
FLAT_TOP_DIR ?= build/signoff/sayama_aa

CHECK_ENV = PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)

.PHONY: scan-shift scan-shift-slice scan-shift-top flat-timing flat-timing-estimate

# Shift through every chain of both levels
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	$(CHECK_ENV) SCAN_TRACE="$(SCAN_TRACE)" SCAN_SIM="$(SCAN_SIM)" \
	    scripts/scan_shift.sh aa_slice $(SCAN_SLICE_LAYOUT)

scan-shift-top:
	$(CHECK_ENV) SCAN_TRACE="$(SCAN_TRACE)" SCAN_SIM="$(SCAN_SIM)" SCAN_SLICE_LEF=$(abspath $(SCAN_SLICE_LEF)) \
	    scripts/scan_shift.sh sayama_aa $(SCAN_TOP_LAYOUT)

# Time the bus segments across the hierarchy, on extracted parasitics, and the interrupt output
flat-timing:
	$(CHECK_ENV) FLAT_TIMING_RUN="$(FLAT_TIMING_RUN)" FLAT_OUTPUTS=irq \
	    scripts/flat_timing.sh $(FLAT_SLICE_DIR) $(FLAT_TOP_DIR)

# The same on the placed layouts with estimated wires, before routing
flat-timing-estimate:
	$(CHECK_ENV) FLAT_TIMING_RUN="$(FLAT_TIMING_RUN)" \
	    scripts/flat_timing.sh --estimate build/aa_slice/placed build/sayama_aa/placed build/flat_timing_estimate

.PHONY: latency-split latency-split-routed reset-xcheck

# Measure the fragment and credit latencies inside the block, on the RTL and on the routed netlists
LATENCY_SLICE_NETLIST ?= build/aa_slice/results/ihp-sg13g2/aa_slice/base/6_final.v
LATENCY_TOP_NETLIST ?= build/sayama_aa/results/ihp-sg13g2/sayama_aa/base/6_final.v

latency-split:
	scripts/latency_split.sh

latency-split-routed:
	LATENCY_WORK=$(abspath build/latency_split_routed) LATENCY_SIM="$(SCAN_SIM)" \
	    scripts/latency_split.sh --netlist $(LATENCY_TOP_NETLIST) $(LATENCY_SLICE_NETLIST)

# Check that no control output is unknown after reset
reset-xcheck:
	scripts/reset_xcheck.sh

.PHONY: antenna-strict antenna-strict-selftest

# Judge the top's merged GDS with a copy of the kit's antenna deck that counts no diode as
# protection, since sign-off's antenna check reads the layout tool's view and the kit's deck
# passes a gate whose diode only a higher metal reaches. About half an hour on one core.
ANTENNA_WORK := build/antenna_strict
ANTENNA_CPU ?= 14

antenna-strict:
	nice -n 10 taskset -c $(ANTENNA_CPU) scripts/antenna_strict.sh build/sayama_aa/final/sayama_aa.gds sayama_aa \
	    $(ANTENNA_WORK)/sayama_aa

# The check must fail on an inverter whose input carries a Metal1 plate, and for that reason
antenna-strict-selftest:
	mkdir -p $(ANTENNA_WORK)/plate
	$(PYTHON_EXE) tests/cases/antenna_plate.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $(ANTENNA_WORK)/plate/antenna_plate.gds
	scripts/antenna_strict.sh $(ANTENNA_WORK)/plate/antenna_plate.gds antenna_plate $(ANTENNA_WORK)/plate \
	    > $(ANTENNA_WORK)/plate/check.log 2>&1; status=$$?; cat $(ANTENNA_WORK)/plate/check.log; \
	if [ $$status -ne 0 ] && grep -q '^antenna strict: Ant.b_Metal1 [1-9]' $(ANTENNA_WORK)/plate/check.log; then \
	    echo "antenna strict selftest: PASS, the check fails on the plate's Metal1 ratio"; \
	else echo "antenna strict selftest: FAIL the check did not report the plate"; exit 1; fi

.PHONY: check-clock-gates check-clock-gates-selftest

# Hold every flop on an ungated clock to the table of the specification's section Scan and clock
# gating, in the netlists that make synth-slice synth-top wrote
CLOCK_GATE_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CLOCK_GATE_CHECK = $(PYTHON_EXE) scripts/check_clock_gates.py --liberty $(CLOCK_GATE_LIBERTY)
CLOCK_GATE_WORK := build/clock_gates

check-clock-gates:
	$(CLOCK_GATE_CHECK) --spec doc/spec.rst $(SYNTH_DIR)/aa_slice/aa_slice.v $(SYNTH_DIR)/sayama_aa/sayama_aa.v

# The check must fail on the case's data register on the bare clock and on its listed gated register
check-clock-gates-selftest:
	@mkdir -p $(CLOCK_GATE_WORK)
	@$(CLOCK_GATE_CHECK) --spec tests/cases/clock_gates_case.rst tests/cases/clock_gates_case.v \
	    > $(CLOCK_GATE_WORK)/selftest.log 2>&1; status=$$?; cat $(CLOCK_GATE_WORK)/selftest.log; \
	log=$(CLOCK_GATE_WORK)/selftest.log; \
	if [ $$status -ne 0 ] && grep -q '^clock gates: FAIL 1 unlisted, 1 stale, 0 untraced' $$log \
	    && grep -q '^clock gates: not in the specification: clock_gates_case.u_unit.held$$' $$log \
	    && grep -q '^clock gates: stale name: clock_gates_case.u_unit.stored .*: gated$$' $$log; then \
	    echo "clock gates selftest: PASS, the check fails on the held register and the gated name"; \
	else echo "clock gates selftest: FAIL, the check did not report the case as expected"; exit 1; fi
