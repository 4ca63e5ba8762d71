# Timing repair after the clock tree

source $::env(FLOW_DIR)/common/report_stage.tcl

# Read the constraints again with the tree built
# Port budgets count from the registers' mean clock arrival, which the constraints find only
# once the tree exists. The flow has dropped SDC_FILE by this step, so the path comes in
# LAYOUT_SDC.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::report_stage 4_tree

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement
::report_stage 4_repaired
