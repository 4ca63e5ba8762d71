# Top steps after detailed routing

set ::stage_report_name 5_2_route
set ::stage_report_parasitics extraction
source $::env(FLOW_DIR)/sayama_aa/stage_report.tcl

# Write the clock branches' arrivals on the extracted wires
source $::env(FLOW_DIR)/sayama_aa/clock_branches.tcl
::report_branches $::env(REPORTS_DIR)/5_2_clock_trunk.rpt
