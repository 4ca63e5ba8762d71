# Slice steps after the clock tree

source $::env(FLOW_DIR)/aa_slice/sram_clock.tcl
source $::env(FLOW_DIR)/aa_slice/lane_clock.tcl
source $::env(FLOW_DIR)/common/post_cts.tcl
