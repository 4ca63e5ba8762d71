# Scan insertion of the new flops

set block [ord::get_db_block]

# Trace a clock pin back to its clock port through buffers, inverters and clock gates
proc ::eco_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return "undriven"
        }
        if {[string match *lgcp* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $inputs] != 1} {
            return "logic"
        }
        set net [[lindex $inputs 0] getNet]
    }
    return "unknown"
}

# Find the flop, latch or port that drives a scan input, through buffers and delay cells
proc ::eco_scan_source {net} {
    for {set depth 0} {$depth < 50} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return {undriven {}}
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_sdf* $master] || [string match sg13g2_dllrq* $master]} {
            return [list cell $driver]
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            return [list logic $driver]
        }
        set net [[$driver findITerm A] getNet]
    }
    return {deep {}}
}

# List a chain from its scan input to its scan output
proc ::eco_chain {port} {
    set block [ord::get_db_block]
    set chain {}
    lassign [::eco_scan_source [[$block findBTerm "scan_out\[$port\]"] getNet]] kind cell
    while {$kind eq "cell"} {
        set chain [linsert $chain 0 $cell]
        set input [expr {[$cell findITerm SCD] ne "NULL" ? [$cell findITerm SCD] : [$cell findITerm D]}]
        lassign [::eco_scan_source [$input getNet]] kind cell
    }
    if {$kind ne "port" || $cell ne "scan_in\[$port\]"} {
        error "scan insert: chain $port does not start at its scan input ($kind $cell)"
    }
    return $chain
}

# Tell a reset synchronizer's first stage
# Its data comes from a reset port through buffers, or it is held high and reset from one.
proc ::eco_sync_first_stage {inst} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        return 0
    }
    if {[::eco_clock_root [$inst findITerm D]] in $::env(RESET_PORTS)} {
        return 1
    }
    set reset [$inst findITerm RESET_B]
    foreach pin [$data getITerms] {
        if {[$pin isOutputSignal] && [string match sg13g2_tiehi [[[$pin getInst] getMaster] getName]]} {
            return [expr {$reset ne "NULL" && [::eco_clock_root $reset] in $::env(RESET_PORTS)}]
        }
    }
    return 0
}

proc ::eco_distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Group the new flops by clock root
set groups {}
foreach name $::eco_new_register {
    set inst [$block findInst $name]
    dict lappend groups [::eco_clock_root [$inst findITerm CLK]] $inst
}
set all_x 0.0
set all_y 0.0
foreach name $::eco_new_register {
    lassign [[$block findInst $name] getLocation] x y
    set all_x [expr {$all_x + $x / [llength $::eco_new_register]}]
    set all_y [expr {$all_y + $y / [llength $::eco_new_register]}]
}

# Take the top's chain that passes nearest to the new flops
set chains {}
set best_port ""
set best_distance Inf
foreach port $::env(SCAN_CHAIN_PORTS) {
    set chain [::eco_chain $port]
    dict set chains $port $chain
    foreach inst $chain {
        set distance [::eco_distance $inst $all_x $all_y]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best_port $port
        }
    }
    puts "scan insert: chain $port holds [llength $chain] flops and latches"
}
set chain [dict get $chains $best_port]
set length [llength $chain]
puts [format "scan insert: chain %s passes %.1f um from the new flops" $best_port [expr {$best_distance / double($dbu)}]]

# Splice each group between two flops of its own clock tree, where the chain joins them directly
# The chain then changes clock tree nowhere new, so no lockup latch is needed.
dict for {root members} $groups {
    if {[string match undriven* $root] || $root in {logic unknown}} {
        error "scan insert: new flops on no clock port ($root): [lmap inst $members {$inst getName}]"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set best {}
    set best_cost Inf
    for {set index 0} {$index < [llength $chain] - 1} {incr index} {
        set from [lindex $chain $index]
        set to [lindex $chain [expr {$index + 1}]]
        if {[$from findITerm SCD] eq "NULL" || [$to findITerm SCD] eq "NULL"} {
            continue
        }
        if {[[$to findITerm SCD] getNet] ne [[$from findITerm Q] getNet]} {
            continue
        }
        if {[::eco_clock_root [$from findITerm CLK]] ne $root || [::eco_clock_root [$to findITerm CLK]] ne $root} {
            continue
        }
        set cost [expr {[::eco_distance $from $x $y] + [::eco_distance $to $x $y]}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $from $to]
        }
    }
    if {[llength $best] == 0} {
        error "scan insert: chain $best_port joins no two flops of clock $root directly"
    }
    lassign $best from to

    # Order the group from the flop before it, nearest first
    set ordered {}
    set left $members
    set current $from
    while {[llength $left] > 0} {
        lassign [$current getLocation] cx cy
        set next [lindex [lsort -real -index 1 [lmap inst $left {list $inst [::eco_distance $inst $cx $cy]}]] 0 0]
        lappend ordered $next
        set left [lsearch -all -inline -not -exact $left $next]
        set current $next
    }

    set previous_net [[$from findITerm Q] getNet]
    set scan_data [$to findITerm SCD]
    $scan_data disconnect
    foreach inst $ordered {
        [$inst findITerm SCD] connect $previous_net
        lappend ::eco_touched [$previous_net getName]
        set previous_net [[$inst findITerm Q] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
            [$inst findITerm Q] connect $previous_net
        }
    }
    $scan_data connect $previous_net
    lappend ::eco_touched [$previous_net getName]
    puts "scan insert: [llength $ordered] flops of $root between [$from getName] and [$to getName]"
}

# Check the chain again
set chain [::eco_chain $best_port]
if {[llength $chain] != $length + [llength $::eco_new_register]} {
    error "scan insert: chain $best_port holds [llength $chain] cells, [expr {$length + [llength $::eco_new_register]}] expected"
}
if {[::eco_sync_first_stage [lindex $chain end]]} {
    error "scan insert: chain $best_port ends on the synchronizer stage [[lindex $chain end] getName]"
}
puts "scan insert: chain $best_port holds [llength $chain] cells and ends on [[lindex $chain end] getName]"
