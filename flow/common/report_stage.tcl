# Stage timing report

# Write setup and hold figures of a stage to its report and the log
proc ::report_stage {stage} {
    set setup [worst_slack -max]
    set total [total_negative_slack -max]
    set hold [worst_slack -min]
    set hold_total [total_negative_slack -min]
    set report $::env(REPORTS_DIR)/${stage}_timing.rpt
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap input_pins fanout} -digits 3 > $report
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    set line [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" \
        $stage $setup $total $hold $hold_total]
    set stream [open $report a]
    puts $stream $line
    close $stream
    puts $line
    return $setup
}
