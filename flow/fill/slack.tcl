# Slack and wire load of a level at one corner

foreach lib $::env(FILL_LIBS) {
    read_liberty $lib
}
foreach lef $::env(FILL_LEFS) {
    read_lef $lef
}
read_def $::env(FILL_DEF)
read_spef $::env(FILL_SPEF)

# Constrain, then read the parasitics again, in the order that sign-off takes
set ::clock_tree_built 1
foreach sdc $::env(FILL_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(FILL_SPEF)

# Write the worst slacks, the clock skew and the worst paths
set setup [worst_slack -max]
set hold [worst_slack -min]
set line [format "%s %s setup %.4f hold %.4f tns %.4f" $::env(FILL_LABEL) $::env(FILL_CORNER) \
    $setup $hold [total_negative_slack -max]]
puts "slack: $line"
set stream [open $::env(FILL_SLACK) w]
puts $stream $line
close $stream
report_checks -path_delay max -group_path_count 3 -digits 3 > $::env(FILL_SLACK).paths
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(FILL_SLACK).paths
report_clock_skew -digits 3 >> $::env(FILL_SLACK).paths
