# Top layout settings

export DESIGN_NAME = sayama_aa
export DESIGN_NICKNAME = sayama_aa
export PLATFORM = ihp-sg13g2

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/sayama_aa/sayama_aa.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/sayama_aa_func.sdc

# Slice views
# The routed slice's abstract, timing views and GDS are taken once they exist. Before that the
# abstract of the placed slice stands in, without timing, so paths into the slices are untimed.
SLICE_VIEWS := $(PROJECT_DIR)/build/aa_slice/views
ifneq ($(wildcard $(SLICE_VIEWS)/aa_slice.lef),)
export SLICE_LEF ?= $(SLICE_VIEWS)/aa_slice.lef
else
export SLICE_LEF ?= $(PROJECT_DIR)/build/aa_slice/placed/aa_slice.lef
endif
ifneq ($(wildcard $(SLICE_VIEWS)/aa_slice_slow.lib),)
export SLICE_SLOW_LIB = $(SLICE_VIEWS)/aa_slice_slow.lib
export ADDITIONAL_SLOW_LIBS = $(SLICE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SLICE_VIEWS)/aa_slice_fast.lib
export ADDITIONAL_TYP_LIBS = $(SLICE_VIEWS)/aa_slice_typ.lib
endif
SLICE_GDS := $(PROJECT_DIR)/build/aa_slice/final/aa_slice.gds
ifneq ($(wildcard $(SLICE_GDS)),)
export ADDITIONAL_GDS = $(SLICE_GDS)
endif
export ADDITIONAL_LEFS = $(SLICE_LEF)
export CORNERS = slow fast
export LOAD_ADDITIONAL_FILES = 0

# Floorplan
# The slice is 1,150.08 by 2,283.12 um. Bands of 30.24 um (8 rows) above and below the slices
# carry the clock trunk, resets, scan and test, so the core is 2,343.60 um tall (620 rows), and
# the die 2,366.28 um with 11.34 um margins. The slices take 4 x 1,150.08 + 3 x 19.68 =
# 4,659.36 um. The strips keep the widths that the first outline gave them, 461.28 um in the west
# for the fragment ingress, return lanes, counters and register port, and 230.88 um in the east
# for the pixel egress, since the top's cells (about 110,000 um2) do not grow with the slices. The
# core is then 5,351.52 um wide (11,149 sites) and the die 5,371.68 by 2,366.28 um, 2.27 times
# as wide as tall and 12,710,848 um2 against the goal's 12,780,000.
export CORE_AREA = 10.08 11.34 5361.60 2354.94
export DIE_AREA = 0 0 5371.68 2366.28
export TOP_WEST_STRIP = 461.28
export TOP_SLICE_CHANNEL = 19.68
export TOP_BAND = 30.24
export FOOTPRINT_TCL = $(FLOW_DIR)/sayama_aa/pins.tcl
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl

# Macros
# A halo of 10 um takes the rows out of the channels between slices, which stay plain.
export MACRO_ROW_HALO = 10
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/sayama_aa/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/common/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/sayama_aa/pdn.tcl

# Scan
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/sayama_aa/first_placement.tcl
# No chain may end on the first stage of a synchronizer of these resets.
export RESET_PORTS = rst_n axi_rst_n
export SCAN_CHAIN_PORTS = 16 17 18 19

# Placement
# The top has no utilization target of its own and stays under the slices' 52%.
export UTILIZATION_LIMIT = 0.52
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/report_placed.tcl

# Clock tree
# clk runs from its pin at the north edge's centre along the north band, one branch to each
# slice's clock pin and one to each strip, and the tree builder takes the strips' taps and the
# register port's clock. Every cell drives 8 loads at most, the library's fanout limit. A trunk
# stage of 1,000 um on Metal5 and TopMetal1 came out faster than 250 or 600 um.
export PRE_CTS_TCL = $(FLOW_DIR)/sayama_aa/clock_trunk.tcl
export CLOCK_TRUNK_ROOT_CELL = sg13g2_buf_16
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TRUNK_STEP = 1000
export CLOCK_TRUNK_LAYERS = Metal5-TopMetal1
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50

# Clock balance
# Branches and early leaves take pads of about 0.08 ns until they end within half a pad of
# their aim. Leaves may end up to 0.15 ns before their strip's mean.
export CLOCK_PAD_CELL = sg13g2_buf_2
export CLOCK_PAD_DELAY = 0.08
export CLOCK_BALANCE_TOLERANCE = 0.03
export CLOCK_LEAF_WINDOW = 0.15
export CLOCK_BALANCE_ROUNDS = 60

# Repair after the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/sayama_aa/post_cts.tcl
export LAYOUT_SDC := $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1
# Extra hold for the ports that feed the slices' scan chains (flow/sayama_aa/post_cts.tcl)
export TOP_SCAN_HOLD_EXTRA = 0.15
export SKIP_REPORT_METRICS = 1

# Repair slew to 80% of the limit
# Sign-off prices the slow corner's wires at 1.12 times the nominal capacitance that the flow
# sees, and the reset nets that run the length of the south band came within 0.5% of the limit.
export SLEW_MARGIN = 20

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Global routing
# The placed slice's abstract carries no antenna areas, so diodes go beside the slices' edges
# before the routes are laid.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/sayama_aa/pre_global_route.tcl
export ANTENNA_DIODE_CELL = sg13g2_antennanp
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/sayama_aa/post_global_route.tcl

# Detailed routing
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/sayama_aa/post_detail_route.tcl

# Fill
# Decap cells break the kit's Metal1 rules, so only fill cells close the rows.
# Each fill cell carries its own substrate and well ties, and the deck's latch-up rules grow
# every tie contact inside its active area, so their run time follows the number of fill
# contacts. The 4- and 8-site fills carry half as many contacts a site as the 1- and 2-site
# fills, and the placer takes the widest that fits first. On a 400 x 400 um window of the
# slice the latch-up deck then ran in 88 s instead of 173 s, and the deck of well and active
# rules in 80 s instead of 102 s, with the same results.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
