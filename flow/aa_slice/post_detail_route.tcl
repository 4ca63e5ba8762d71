# Slice steps after detailed routing: setup repair on the extracted wires
#
# The repair before detailed routing prices wires from the global routes. On the slice sized
# for 52%, sign-off then found the free map's priority logic 0.12 ns short, where the flow's
# global-route estimate had read +0.02 ns: the routed wires of its weak gates came out longer
# than their estimates. This step extracts the routed slice, prices the wires as sign-off does
# at each corner, sizes the cells of the paths that miss the setup margin, pads the hold paths
# that miss the hold margin, places and routes the changed cells again, and fails if the result
# misses hold, loses setup or is not clean.

set block [ord::get_db_block]
set eco_margin $::env(ECO_SETUP_MARGIN)
set eco_hold_margin $::env(ECO_HOLD_MARGIN)
set eco_factors [dict create slow $::env(WIRE_CAP_SCALE) fast $::env(ECO_FAST_CAP_SCALE)]

# Extract the routed wires and read them at each corner with sign-off's capacitance factor
# The kit's extraction rules are nominal only; sign-off takes the slow and fast corners' wires
# as 1.12 and 0.88 times their nominal capacitance.
define_process_corner -ext_model_index 0 X
proc ::eco_extract {tag} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $::env(RESULTS_DIR)/5_2_eco_$tag.spef
    write_spef $nominal
    set stream [open $nominal]
    set text [read $stream]
    close $stream
    foreach corner $::env(CORNERS) {
        set factor [dict get $::eco_factors $corner]
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" edited]
        if {$scaled != 1} {
            error "eco: no C_UNIT line to scale in $nominal"
        }
        set file $::env(RESULTS_DIR)/5_2_eco_${tag}_$corner.spef
        set stream [open $file w]
        puts -nonewline $stream $edited
        close $stream
        read_spef -corner $corner $file
    }
}
set ::eco_factors $eco_factors

# Count the detailed router's violations in its report
proc ::eco_drc_count {report} {
    if {![file exists $report]} {
        error "eco: the router wrote no violation report $report"
    }
    set stream [open $report]
    set count [regexp -all {violation type} [read $stream]]
    close $stream
    return $count
}

set_propagated_clock [all_clocks]
::eco_extract before
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: extracted wires before, setup WNS %.3f ns, hold WNS %.3f ns (margins %.3f and %.3f ns)" \
    $setup_before $hold_before $eco_margin $eco_hold_margin]

if {$setup_before >= $eco_margin && $hold_before >= $eco_hold_margin} {
    puts "eco: setup and hold meet the margins, nothing changed"
} else {
    # Note each cell's master and place
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }

    # Size cells on the paths under the margin, then legalize
    # By default the repair stops where a step costs more area than it gains in slack; on the
    # routed slice it stopped after one cell at +0.014 ns. The few cells that close the margin
    # cost little area here, so the repair may spend more of it.
    set_opt_config -area_per_period 20
    global_route -start_incremental
    if {$setup_before < $eco_margin} {
        repair_timing -setup -setup_margin $eco_margin -sequence size,swap -verbose
    }

    # Pad hold on the extracted wires
    # The SRAMs' data pins need about 0.37 ns of hold at the fast corner, and the routed wires
    # can leave a path a few picoseconds short of what the estimate before routing gave.
    if {[worst_slack -min] < $eco_hold_margin} {
        repair_timing -hold -hold_margin $eco_hold_margin -verbose
    }
    detailed_placement

    # Take the wires off every net of a cell that was added, resized or moved
    set changed 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    set rerouted 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco: $changed cells changed, wires taken off $rerouted nets"
    global_route -end_incremental

    # Route the changed nets, and repair antennas as the flow's routing step does
    set drc_report $::env(REPORTS_DIR)/5_2_eco_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1
    for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
        repair_antennas
        detailed_route -output_drc $drc_report -verbose 1
    }
    set violations [::eco_drc_count $drc_report]

    ::eco_extract after
    set setup_after [worst_slack -max]
    set hold_after [worst_slack -min]
    puts [format "eco: extracted wires after, setup WNS %.3f ns, hold WNS %.3f ns, %d routing violations" \
        $setup_after $hold_after $violations]
    if {$violations > 0} {
        error "eco: detailed routing left $violations violations"
    }
    # Hold pads may take a few picoseconds from setup paths that share their nets
    if {$setup_after < 0 || $setup_after < $setup_before - 0.010} {
        error [format "eco: setup got worse (%.3f to %.3f ns)" $setup_before $setup_after]
    }
    if {$hold_after < 0} {
        error [format "eco: hold misses after the repair (%.3f ns)" $hold_after]
    }
}
