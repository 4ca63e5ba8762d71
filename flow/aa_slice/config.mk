# Slice layout settings

export DESIGN_NAME = aa_slice
export DESIGN_NICKNAME = aa_slice
export PLATFORM = ihp-sg13g2

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/aa_slice/aa_slice.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/aa_slice_func.sdc

# SRAM views
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# Floorplan
# The specification's utilization counts cells over the core less the SRAMs and their halos, and
# the slice starts at 52%. The clean-checkout run of the throughput RTL placed 1,134,031 um2 of
# cells (scan flops, ties, taps and repair buffers included), so the free area is
# 1,134,031 / 0.52 = 2,180,829 um2. The three SRAMs with their 10 um halos, clipped at the north
# edge, took 372,222 um2 of that run's core, so the core holds about 2,553,051 um2. Twice as tall
# as wide that is 1,129.8 by 2,259.7 um, which snaps to 2,354 sites of 0.48 um (1,129.92 um) and
# 598 rows of 3.78 um (2,260.44 um). The die adds 10.08 um at each side and 11.34 um at top and
# bottom for the pins: 1,150.08 by 2,283.12 um, 2,625,771 um2 against the goal's 2,640,000.
export CORE_AREA = 10.08 11.34 1140.00 2271.78
export DIE_AREA = 0 0 1150.08 2283.12
export FOOTPRINT_TCL = $(FLOW_DIR)/aa_slice/pins.tcl
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl

# Feedthrough corridor, in um from the core's south edge
# 28 lane pins, 132 fragment pins and 130 pixel pins at 0.84 um, with two gaps of 20 um, take
# 284 um.
export SLICE_CORRIDOR_START = 40
export SLICE_CORRIDOR_GAP = 20
export SLICE_CORRIDOR_HEIGHT = 290

# Macros
# The pool SRAMs' pin edges face each other across a channel that holds the capture registers
# within 50 um of DOUT, the decoders, the next-pointer logic and the depth test. At 250 um the
# second synthesis, a quarter larger, overflowed global routing there by 201 tracks, and at
# 290 um by a few.
export SLICE_POOL_CHANNEL = 290
export SLICE_MACRO_HALO = 10
# The mouth blockages reach 60 um out from the corners. With the 32-entry FIFO the strips
# beside the SRAMs are fuller, and at 40 um global routing overflowed by a track below the east
# SRAM's outer corner.
export SLICE_MOUTH_BLOCKAGE = 60
export MACRO_ROW_HALO = 10
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/aa_slice/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/aa_slice/pdn.tcl

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/aa_slice/first_placement.tcl
# No chain may end on the first stage of a synchronizer of these resets.
export RESET_PORTS = rst_n
export SCAN_CHAIN_PORTS = 0 1 2 3

# Placement
# The specification's utilization counts cells over the core less macros and halos.
export UTILIZATION_TARGET = 0.52
export UTILIZATION_TOLERANCE = 0.03
# The density follows the 52% target over the rows, with a margin for repair buffers. At 0.60
# timing-driven placement packed the pool channel to 75% in places, and global routing overflowed
# there by a track. At 0.56, with the rails' via stacks narrowed, global routing has no overflow.
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/report_placed.tcl

# Clock tree
# The library's fanout limit of 8 binds the tree's leaves too. A leaf cluster of 50 um held only
# two or three registers here, so the tree took 3,660 buffers, half of them driving one or two
# pins. At 100 um the leaves fill up to eight. The skew bound keeps the tree balanced: without it
# the pool SRAMs were clocked 0.5 ns ahead of the registers.
# No buffer distance is given: every clock net keeps the fanout limit without it, and 100 or
# 200 um made the tree 0.5 ns longer.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_MAX_SKEW = 0.10
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) $(CTS_SKEW_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/aa_slice/post_cts.tcl
export LAYOUT_SDC := $(SDC_FILE)

# Routing
# Signals stay on Metal1 to Metal5, because Metal5 and TopMetal1 carry the grid.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/aa_slice/pre_global_route.tcl
export WIRE_CAP_SCALE = 1.12
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/post_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# Detailed routing starts only from a global route with no edge over capacity that nearly meets
# setup.
export ROUTE_OVERFLOW_LIMIT = 0
export ROUTE_SETUP_FLOOR = -0.10
# After detailed routing, the slice is extracted, its wires priced at sign-off's factors (1.12
# slow, 0.88 fast), cells on paths under 0.05 ns of setup slack are sized, paths under 0.03 ns
# of hold slack are padded, and the changed cells are routed again.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/aa_slice/post_detail_route.tcl
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.03
export ECO_FAST_CAP_SCALE = 0.88

# Fill
# Decap cells break rule M1.b of the kit's deck, so only plain fill cells are placed.
# Each fill cell carries its own substrate and well ties, and the deck's latch-up rules grow
# every tie contact inside its active area, so their run time follows the number of fill
# contacts. The 4- and 8-site fills carry half as many contacts a site as the 1- and 2-site
# fills, and the placer takes the widest that fits first. On a 400 x 400 um window of the
# slice the latch-up deck then ran in 88 s instead of 173 s, and the deck of well and active
# rules in 80 s instead of 102 s, with the same results.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Repair
# Hold into the SRAMs needs 0.1 ns of margin at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
export SKIP_REPORT_METRICS = 1
