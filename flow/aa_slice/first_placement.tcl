# Slice steps after the first placement

source $::env(FLOW_DIR)/common/first_placement.tcl
source $::env(FLOW_DIR)/aa_slice/capture_place.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
