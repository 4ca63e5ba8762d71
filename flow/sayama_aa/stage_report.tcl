# Stage timing and area summary

set stage $::stage_report_name
set report $::env(REPORTS_DIR)/${stage}_summary.rpt

# Time the stage with its own parasitics
set_propagated_clock [all_clocks]
switch $::stage_report_parasitics {
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        estimate_parasitics -global_routing
    }
    extraction {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(RESULTS_DIR)/${stage}.spef
        read_spef $::env(RESULTS_DIR)/${stage}.spef
    }
}

# Count the standard cells and their area
set cells 0
set area 0.0
set dbu [[ord::get_db] getDbuPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *fill* [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Write the summary and the worst paths
set summary [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns, %d cells, %.0f um2" \
    $stage [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
    $cells $area]
puts "stage report: $summary"
set stream [open $report w]
puts $stream $summary
close $stream
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report

# Walk the scan enable's buffer tree
# Every scan flop and slice takes scan_en through buffers and inverters of 8 loads at most.
set block [ord::get_db_block]
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set sinks 0
set widest 0
set depth 0
while {[llength $nets] > 0} {
    incr depth
    set next {}
    foreach net $nets {
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr fanout
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
                incr buffers
                lappend next [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    set nets $next
}
set line "scan_en tree: $buffers buffers and inverters, $depth levels, $sinks loads, widest fanout $widest"
puts "stage report: $line"
set stream [open $report a]
puts $stream $line
close $stream
