# Clock branch arrivals and pads

set block [ord::get_db_block]
set slices [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set west_edge [[[$block findInst [lindex $slices 0]] getBBox] xMin]
set east_edge [[[$block findInst [lindex $slices end]] getBBox] xMax]

# Read the slice's insertion delay from its slow view
# The view's min_ and max_clock_tree_path arcs hold the earliest and latest latency from the
# slice's clock pin to its registers, by the pin's slew. Their mean is balanced against the
# strips' mean, as the port budgets count from mean arrivals.
proc ::slice_clock_table {} {
    if {![info exists ::env(SLICE_SLOW_LIB)] || ![file exists $::env(SLICE_SLOW_LIB)]} {
        puts "clock branches: no slice timing view, slice pins balanced without insertion delay"
        return {}
    }
    set stream [open $::env(SLICE_SLOW_LIB)]
    set text [read $stream]
    close $stream
    set table {}
    foreach kind {min max} {
        set at [string first "${kind}_clock_tree_path" $text]
        if {$at < 0} {
            error "clock branches: $::env(SLICE_SLOW_LIB) has no ${kind}_clock_tree_path"
        }
        set rest [string range $text $at end]
        regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $rest -> template values
        set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"} $template]
        regexp $pattern $text -> index
        dict set table index [split [string map {" " ""} $index] ,]
        dict set table $kind [split [string map {" " ""} $values] ,]
    }
    return $table
}

# Look a slew up in the table, in ns
proc ::slice_insertion_delay {slew} {
    if {[dict size $::slice_clock_table] == 0} {
        return 0.0
    }
    set index [dict get $::slice_clock_table index]
    set means [lmap low [dict get $::slice_clock_table min] high [dict get $::slice_clock_table max] {
        expr {($low + $high) / 2.0}
    }]
    set last [expr {[llength $index] - 1}]
    for {set at 0} {$at < $last - 1 && $slew > [lindex $index [expr {$at + 1}]]} {incr at} {}
    set x0 [lindex $index $at]
    set x1 [lindex $index [expr {$at + 1}]]
    set y0 [lindex $means $at]
    set y1 [lindex $means [expr {$at + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}
set ::slice_clock_table [::slice_clock_table]
set ::slice_latency [::slice_insertion_delay 0.0]
puts [format "clock branches: slice insertion delay %.3f ns at a sharp edge" $::slice_latency]

# Group the register clock pins of the strips and the register port
set ::balance_pins {west_strip {} east_strip {} register_port {}}
foreach clock {clk axi_clk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$block findInst [get_name [$pin instance]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        if {$clock eq "axi_clk"} {
            dict lappend ::balance_pins register_port $pin
        } elseif {[lindex [$inst getLocation] 0] < ($west_edge + $east_edge) / 2} {
            dict lappend ::balance_pins west_strip $pin
        } else {
            dict lappend ::balance_pins east_strip $pin
        }
    }
}

# Return when a branch's registers see the clock, in ns
proc ::branch_arrival {name} {
    if {[string match u_slice* $name]} {
        set pin [get_pins $name/clk]
        return [expr {[get_property $pin arrival_max_rise] + [::slice_insertion_delay [get_property $pin slew_max_rise]]}]
    }
    set pins [dict get $::balance_pins $name]
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Write each branch's arrival
proc ::report_branches {file} {
    set stream [open $file w]
    puts $stream [format "slice insertion delay %.3f ns at a sharp edge" $::slice_latency]
    puts $stream [format "%-16s %10s" branch arrival]
    set names [concat [lsort [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
    }]] [dict keys $::balance_pins]]
    foreach name $names {
        puts $stream [format "%-16s %10.3f" $name [::branch_arrival $name]]
    }
    close $stream
}

# Count the pads of every stage
if {![info exists ::balance_pads]} {
    set ::balance_pads 0
}

# Delay early groups of clock loads until they end near the aim
# Each group is a list of load pins, and measure returns when the group's registers see the
# clock. A group takes one pad a round, ahead of its loads, while it ends earlier than the aim by
# more than the tolerance and half a pad's delay, as last measured on that group. No group is
# padded past the aim. Trunk cells and pads among the loads are held, so they are freed for the
# insertion.
proc ::pad_groups {groups measure aim prefix} {
    set arrivals {}
    set pad_delay {}
    dict for {name loads} $groups {
        dict set arrivals $name [{*}$measure $name]
        dict set pad_delay $name $::env(CLOCK_PAD_DELAY)
    }
    for {set round 0} {$round < $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
        set early {}
        dict for {name arrival} $arrivals {
            set margin [expr {max($::env(CLOCK_BALANCE_TOLERANCE), [dict get $pad_delay $name] / 2.0)}]
            if {$aim - $arrival > $margin} {
                lappend early $name
            }
        }
        if {[llength $early] == 0} {
            break
        }
        foreach name $early {
            set loads [dict get $groups $name]
            set held [lmap cell [get_cells -of_objects $loads] {
                expr {[string match clk_*pad* [get_name $cell]] || [string match clk_trunk_* [get_name $cell]] ? $cell : [continue]}
            }]
            foreach cell $held {
                unset_dont_touch $cell
            }
            set pad [insert_buffer -buffer_cell $::env(CLOCK_PAD_CELL) -load_pins $loads \
                -buffer_name "${prefix}_[incr ::balance_pads]" -net_name "${prefix}_net_$::balance_pads"]
            foreach cell $held {
                set_dont_touch $cell
            }
            set_dont_touch $pad
            dict set groups $name [get_pins [get_name $pad]/A]
        }
        estimate_parasitics $::balance_estimate
        dict for {name arrival} $arrivals {
            set now [{*}$measure $name]
            if {$name in $early} {
                dict set pad_delay $name [expr {max(0.01, $now - $arrival)}]
            }
            dict set arrivals $name $now
        }
    }
    return $arrivals
}

# Return the mean arrival at a group of register clock pins
proc ::leaf_arrival {name} {
    set pins [dict get $::leaf_pins $name]
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
