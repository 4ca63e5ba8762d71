# Top steps after the clock tree

source $::env(FLOW_DIR)/sayama_aa/clock_balance.tcl

# Read the constraints again with the tree built
# Port budgets count from the registers' mean clock arrival, which exists only once the tree
# does. The flow has dropped SDC_FILE by this step, so the path comes in LAYOUT_SDC.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Pad the scan inputs of the slices beyond what the slice's timing view asks
# The slice's fast view reads the hold at its scan inputs about 0.09 ns better than flat timing
# of both netlists (fifth routing: +0.076 ns against -0.016 ns from scan_in[14] into u_slice3).
# The layout's repair therefore takes the minimum input delay of the ports that feed the slices'
# chains lower by TOP_SCAN_HOLD_EXTRA, so that hold repair pads these paths. Sign-off and the
# hand-off keep the constraints as written. The chains' setup has over 4 ns to spare.
set slice_scan_inputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend slice_scan_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::env(TOP_SCAN_HOLD_EXTRA)}] $slice_scan_inputs
puts "post cts: slice scan inputs held to $::env(TOP_SCAN_HOLD_EXTRA) ns more in the layout's hold repair"
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement

# Write the stage summary
set ::stage_report_name 4_cts
set ::stage_report_parasitics placement
source $::env(FLOW_DIR)/sayama_aa/stage_report.tcl
