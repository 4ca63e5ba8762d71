# Timing repair of the new nets

define_corners {*}$::env(ECO_CORNERS)
foreach corner $::env(ECO_CORNERS) {
    foreach lib $::env(ECO_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ECO_IN_ODB)
source $::env(ECO_IN_STATE)
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# Collect the pins of the new and changed cells
set new_pins {}
foreach name $::eco_added {
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
        lappend new_pins $pin
    }
}
foreach name $::eco_touched {
    foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
        lappend new_pins $pin
    }
}
set new_pins [lsort -unique $new_pins]

# Report the paths through the change
proc ::eco_worst {kind} {
    set worst Inf
    foreach way {-through -to} {
        foreach path [find_timing_paths -path_delay $kind $way $::eco_through -group_path_count 1000 -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}
set ::eco_through [get_pins $new_pins]
puts [format "repair: through the change setup %.3f ns, hold %.3f ns (placement estimates)" [::eco_worst max] [::eco_worst min]]

# Pad the hold of new paths that miss it, with delay cells ahead of their endpoints
# Only pins of new cells are padded, so no path of the release moves.
set new_cells {}
foreach name $::eco_added {
    dict set new_cells [get_full_name [get_cells $name]] 1
}
set pads 0
for {set round 0} {$round < 4} {incr round} {
    set late {}
    foreach path [find_timing_paths -path_delay min -to $::eco_through -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
        set end [get_property $path endpoint]
        set owner [get_full_name [get_cells -of_objects $end]]
        if {[get_property $end direction] eq "input" && [dict exists $new_cells $owner]} {
            lappend late [get_full_name $end]
        }
    }
    if {[llength $late] == 0} {
        break
    }
    foreach pin [lsort -unique $late] {
        incr pads
        set cell [insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $pin] -buffer_name eco_hold_$pads \
            -net_name eco_hold_net_$pads]
        set inst [$block findInst [get_full_name $cell]]
        lappend ::eco_added [$inst getName]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend ::eco_touched [[$iterm getNet] getName]
            }
        }
        puts "repair: [get_full_name $cell] pads $pin"
    }
    estimate_parasitics -placement
    set ::eco_through [get_pins [lsort -unique [concat $new_pins [get_pins -of_objects [get_cells eco_hold_*]]]]]
}

# Legalize the pads with every other cell locked
if {$pads > 0} {
    set new {}
    foreach name $::eco_added {
        dict set new $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    check_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

puts [format "repair: %d hold pads; through the change setup %.3f ns, hold %.3f ns" $pads [::eco_worst max] [::eco_worst min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(ECO_OUT_ODB)
set stream [open $::env(ECO_OUT_STATE) w]
foreach name {eco_added eco_removed eco_resized eco_touched} {
    puts $stream [list set ::$name [lsort -unique [set ::$name]]]
}
close $stream
