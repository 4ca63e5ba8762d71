# Read back a hand-off SDC

source [file join [file dirname [info script]] handoff_checked.tcl]

# Allow the models' tied outputs to go without arcs
set allowed {}
foreach {model lib netlist} $::env(CHECK_MODELS) {
    lappend allowed {*}[tied_allowed $lib $netlist $model]
}

# Link the routed netlist
checked "netlist" {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design $::env(CHECK_DESIGN)
    read_spef $::env(CHECK_SPEF)
} $allowed

# Read the constraints
# The flag lets a source SDC find the routed tree. A stand-alone one does not read it.
set ::clock_tree_built 1
checked "constraints $::env(CHECK_SDC)" {
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
}

# Check for ports and endpoints without constraints
# Timing is updated first, so that the check prints nothing but its own findings.
find_timing_paths -path_delay min_max -group_path_count 1
utl::teeStringBegin
set clean [check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks]
set gaps [string trim [utl::teeStringEnd]]
if {!$clean || $gaps ne ""} {
    puts "handoff: FAIL constraints leave gaps"
    exit 1
}
puts "handoff: every port and endpoint is constrained"

# Report the worst port paths
proc worst {delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} { return "none" }
    set end [lindex $ends 0]
    format "%.4f ns (%s to %s)" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}
set corner $::env(CHECK_CORNER)
foreach delay {max min} check {setup hold} {
    puts "handoff: $corner $check from inputs [worst $delay -from [all_inputs -no_clocks]]"
    puts "handoff: $corner $check to outputs [worst $delay -to [all_outputs]]"
}
