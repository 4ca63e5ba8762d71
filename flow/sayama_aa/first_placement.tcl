# Top steps after the first placement

source $::env(FLOW_DIR)/common/first_placement.tcl
source $::env(FLOW_DIR)/sayama_aa/reset_place.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
