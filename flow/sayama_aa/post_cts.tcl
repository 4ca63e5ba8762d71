# Top steps after the clock tree

source $::env(FLOW_DIR)/sayama_aa/clock_balance.tcl

# Read the constraints again with the tree built
# Port budgets count from the registers' mean clock arrival, which exists only once the tree
# does. The flow has dropped SDC_FILE by this step, so the path comes in LAYOUT_SDC.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement

# Write the stage summary
set ::stage_report_name 4_cts
set ::stage_report_parasitics placement
source $::env(FLOW_DIR)/sayama_aa/stage_report.tcl
