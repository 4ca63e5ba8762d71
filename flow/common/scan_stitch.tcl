# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chain_ports $::env(SCAN_CHAIN_PORTS)

# Trace a pin's net back to the clock port that drives it
# Buffers, inverters and clock gates are passed through, so gated branches count as their root.
proc ::scan_clock_root {iterm} {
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
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return "undriven:[$net getName]"
        }
        set inst [$driver getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            }
        }
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return "logic:[$inst getName]"
        }
    }
    return "unknown"
}

# Tell a synchronizer's first stage
# Its data comes from a reset port, or it is held high and reset from one, through buffers at most.
proc ::scan_is_sync_first_stage {inst} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        return 0
    }
    if {[::scan_clock_root [$inst findITerm D]] in $::env(RESET_PORTS)} {
        return 1
    }
    set constant 0
    foreach pin [$data getITerms] {
        if {[$pin isOutputSignal] && [string match sg13g2_tiehi [[[$pin getInst] getMaster] getName]]} {
            set constant 1
        }
    }
    set reset [$inst findITerm RESET_B]
    if {!$constant || $reset eq "NULL"} {
        return 0
    }
    return [expr {[::scan_clock_root $reset] in $::env(RESET_PORTS)}]
}

# Return the net on a pin, making one if the pin has none
proc ::scan_pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Collect the scan flops with their clock roots and places
set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set root [::scan_clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        dict set domains $root 0
    }
    dict incr domains $root
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y $root]
}
set flop_count [llength $flops]
set chain_count [llength $chain_ports]
puts "scan stitch: $flop_count scan flops, clock roots [dict get $domains]"
if {$flop_count == 0} {
    error "scan stitch: no scan flops found"
}
dict for {root count} $domains {
    if {[string match logic:* $root] || [string match undriven:* $root] || $root eq "unknown"} {
        puts "scan stitch: $count flops on clock root $root"
    }
}

# Order the clock roots, the most populous first
set root_order [lsort -decreasing -integer -stride 2 -index 1 $domains]
set root_rank {}
set rank 0
foreach {root count} $root_order {
    dict set root_rank $root $rank
    incr rank
}

# Split the flops into stripes of equal count from west to east
set by_x [lsort -real -index 1 $flops]
set per_chain [expr {int(ceil(double($flop_count) / $chain_count))}]
set bin_height [expr {4 * 3.78 * [$db getDbuPerMicron]}]

set tie_high_net "NULL"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {[llength $members] == 0} {
        continue
    }

    # Run north through the stripe's west half and back south through its east half
    set middle [lindex [lindex $members [expr {[llength $members] / 2}]] 1]
    set keyed {}
    foreach flop $members {
        lassign $flop inst x y root
        set bin [expr {int($y / $bin_height)}]
        if {$x < $middle} {
            set half 0
            set x_key [expr {$bin % 2 ? -$x : $x}]
        } else {
            set half 1
            set bin [expr {-$bin}]
            set x_key [expr {$bin % 2 ? $x : -$x}]
        }
        lappend keyed [list [dict get $root_rank $root] $half $bin $x_key $inst $root]
    }
    set ordered [lsort -index 0 -integer [lsort -index 1 -integer \
        [lsort -index 2 -integer [lsort -index 3 -real $keyed]]]]

    # Keep a synchronizer's first stage off the chain's end
    set last [lindex $ordered end]
    if {[llength $ordered] > 1 && [::scan_is_sync_first_stage [lindex $last 4]]} {
        set ordered [lreplace $ordered end-1 end $last [lindex $ordered end-1]]
    }

    # Feed the first flop from the chain's scan input
    set port_index [lindex $chain_ports $chain]
    set scan_in [$block findBTerm "scan_in\[$port_index\]"]
    if {$scan_in eq "NULL"} {
        error "scan stitch: no port scan_in\[$port_index\]"
    }
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$port_index\]"]
        $scan_in connect $previous_net
    }
    set previous_root ""
    set previous_inst "NULL"

    foreach entry $ordered {
        set inst [lindex $entry 4]
        set root [lindex $entry 5]

        # Put a lockup latch where the chain changes clock tree
        # The latch opens while the launching clock is low, so the next tree sees the bit half a
        # period later and skew between the trees cannot break hold.
        if {$previous_root ne "" && $root ne $previous_root} {
            if {$tie_high_net eq "NULL"} {
                set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
                set tie_high_net [odb::dbNet_create $block scan_lockup_release]
                [$tie findITerm L_HI] connect $tie_high_net
                $tie setLocation {*}[$previous_inst getLocation]
                $tie setPlacementStatus PLACED
            }
            set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_${chain}_$lockups"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $tie_high_net
            set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $previous_net
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            incr lockups
        }

        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            $scan_data disconnect
        }
        $scan_data connect $previous_net
        set previous_net [::scan_pin_net [$inst findITerm Q] "[$inst getName]_scan_q"]
        set previous_root $root
        set previous_inst $inst
    }

    # Drive the chain's scan output from the last flop
    # The output is tied low in the netlist, so the tie cell goes. A Q net that already reaches a
    # port gets a buffer, because one net must not drive two ports.
    set scan_out [$block findBTerm "scan_out\[$port_index\]"]
    if {$scan_out eq "NULL"} {
        error "scan stitch: no port scan_out\[$port_index\]"
    }
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        foreach pin [$old_net getITerms] {
            set driver [$pin getInst]
            if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    if {[llength [$previous_net getBTerms]] > 0} {
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$port_index"]
        [$buffer findITerm A] connect $previous_net
        set previous_net [odb::dbNet_create $block "scan_out_buffered_$port_index"]
        [$buffer findITerm X] connect $previous_net
        $buffer setLocation {*}[$previous_inst getLocation]
        $buffer setPlacementStatus PLACED
    }
    $scan_out connect $previous_net
    puts "scan stitch: chain $chain from scan_in\[$port_index\] to scan_out\[$port_index\], [llength $ordered] flops"
}
puts "scan stitch: $chain_count chains, $lockups lockup latches"

# Connect the new cells' supplies
global_connect
