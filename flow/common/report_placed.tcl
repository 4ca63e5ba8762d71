# Placed timing report

# Time the placed design with estimated wires
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set worst [worst_slack -max]
set total [total_negative_slack -max]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3 > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set stream [open $report a]
puts $stream "worst setup slack [format %.3f $worst] ns"
puts $stream "total negative setup slack [format %.3f $total] ns"
close $stream
puts "placed timing: worst setup slack [format %.3f $worst] ns, total negative [format %.3f $total] ns"
