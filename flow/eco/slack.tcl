# Slack of a routed top at one corner

foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
read_spef $::env(ECO_SPEF)

# Constrain, then read the parasitics again, in the order that sign-off takes
# The port budgets are set from the registers' mean clock arrival on the extracted wires. A net's
# reduced model, once an arrival was asked for, misses the later port loads until the parasitics
# are read again.
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(ECO_SPEF)

# Write the worst slacks and paths
set setup [worst_slack -max]
set hold [worst_slack -min]
set line [format "%s %s setup %.3f hold %.3f" $::env(ECO_LABEL) $::env(ECO_CORNER) $setup $hold]

# Add the worst paths through the new cells and into the new ports
if {[info exists ::env(ECO_CELLS)] && $::env(ECO_CELLS) ne ""} {
    set stream [open $::env(ECO_CELLS)]
    set names [split [string trim [read $stream]] \n]
    close $stream
    set through [get_pins -of_objects [get_cells $names]]
    foreach {side word} {max setup min hold} {
        set worst Inf
        foreach way {-through -to} {
            foreach path [find_timing_paths -path_delay $side $way $through -group_path_count 100000 -endpoint_path_count 1] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
        }
        append line [format " new_%s %.3f" $word $worst]
    }
    foreach port [get_ports -quiet irq] {
        append line [format " irq_setup %.3f" [get_property [lindex [find_timing_paths -path_delay max -to $port] 0] slack]]
    }
}
puts "slack: $line"
set stream [open $::env(ECO_SLACK) w]
puts $stream $line
close $stream
report_checks -path_delay max -group_path_count 3 -digits 3 > $::env(ECO_SLACK).paths
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(ECO_SLACK).paths
if {[llength [get_ports -quiet irq]] > 0} {
    report_checks -path_delay max -to [get_ports irq] -digits 3 >> $::env(ECO_SLACK).paths
}
