# Floorplan and scan check

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db] getDbuPerMicron])}]
set passed 0
set failed 0
set open 0

# Read the items listed as open for this level
# A listed item that fails is reported as open, as sign-off does with its own pending rows,
# and a listed item that passes fails the check until its row is removed.
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {![file readable $pending_file]} {
    error "check: cannot read $pending_file"
}
set listed {}
set stream [open $pending_file]
foreach line [split [read $stream] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match "check_floorplan:$level:*" $key]} {
        dict set listed [string range $key [string length "check_floorplan:$level:"] end] 0
    }
}
close $stream

# Read the flow's plain settings
set settings {}
set stream [open $::env(CHECK_CONFIG)]
foreach line [split [read $stream] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value] && ![string match {*$(*} $value]} {
        dict set settings $name [string trim $value]
    }
}
close $stream

proc setting {name} {
    if {![dict exists $::settings $name]} {
        error "check: $name is not set in $::env(CHECK_CONFIG)"
    }
    return [dict get $::settings $name]
}

proc verdict {ok name detail} {
    set item [lindex [split $name] 0]
    set listed [dict exists $::listed $item]
    if {$ok} {
        incr ::passed
        puts "pass  $name: $detail"
        if {$listed && [dict get $::listed $item] eq "0"} {
            dict set ::listed $item passed
        }
    } elseif {$listed} {
        incr ::open
        puts "OPEN  $name: $detail (listed in $::pending_file)"
        dict set ::listed $item open
    } else {
        incr ::failed
        puts "FAIL  $name: $detail"
    }
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Area of a union of rectangles, by compressed coordinates
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs $x1 $x2
        lappend ys $y1 $y2
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
            set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
                    set area [expr {$area + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) \
                        * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

proc clip {box limit} {
    lassign $box x1 y1 x2 y2
    lassign $limit lx1 ly1 lx2 ly2
    return [list [expr {max($x1, $lx1)}] [expr {max($y1, $ly1)}] [expr {min($x2, $lx2)}] [expr {min($y2, $ly2)}]]
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
puts "check: $level, die [format {%.2f x %.2f} [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]] um, core [format {%.2f x %.2f} [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}]] um"

# Outline against the settings
set core_setting [setting CORE_AREA]
set matches 1
foreach value $core_setting actual $core {
    if {abs($value - $actual) > 0.01} {
        set matches 0
    }
}
verdict $matches outline "core $core against CORE_AREA $core_setting"

# Collect macros and cells
set macros {}
set cell_area 0.0
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend cells $inst
}
verdict [expr {$unplaced == 0}] placed "$unplaced of [llength $cells] cells unplaced"

# Utilization by the specification's definition
# Standard-cell area over the core less the macros and their halos, clipped to the core.
set halo [setting MACRO_ROW_HALO]
set keepouts {}
set macro_area 0.0
foreach macro $macros {
    lassign [box_um [$macro getBBox]] x1 y1 x2 y2
    set macro_area [expr {$macro_area + ($x2 - $x1) * ($y2 - $y1)}]
    lappend keepouts [clip [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]] $core]
}
set free_area [expr {$core_area - [union_area $keepouts]}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set signoff_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[dict exists $settings UTILIZATION_TARGET]} {
    set target [expr {100.0 * [setting UTILIZATION_TARGET]}]
    set tolerance [expr {100.0 * [setting UTILIZATION_TOLERANCE]}]
    set ok [expr {abs($utilization - $target) <= $tolerance}]
    set goal [format "target %.0f%% +- %.0f" $target $tolerance]
} else {
    set limit [expr {100.0 * [setting UTILIZATION_LIMIT]}]
    set ok [expr {$utilization <= $limit}]
    set goal [format "at most %.0f%%" $limit]
}
verdict $ok utilization \
    [format "%.1f%% of %.0f um2 free (%s), cells %.0f um2; cells and macros over the core %.1f%%" \
        $utilization $free_area $goal $cell_area $signoff_utilization]

# Keep-outs: no cell in a macro's halo
set intruders {}
foreach inst $cells {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    foreach keepout $keepouts {
        lassign $keepout kx1 ky1 kx2 ky2
        if {$x1 < $kx2 - 0.001 && $x2 > $kx1 + 0.001 && $y1 < $ky2 - 0.001 && $y2 > $ky1 + 0.001} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict [expr {[llength $intruders] == 0}] keepouts "[llength $intruders] cells inside halos of $halo um [lrange $intruders 0 4]"

# Macros: fixed, inside the core, apart
set bad {}
foreach macro $macros {
    lassign [box_um [$macro getBBox]] x1 y1 x2 y2
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "[$macro getName] not fixed"
    }
    if {$x1 < $core_x1 - 0.001 || $y1 < $core_y1 - 0.001 || $x2 > $core_x2 + 0.001 || $y2 > $core_y2 + 0.001} {
        lappend bad "[$macro getName] outside the core"
    }
    foreach other $macros {
        if {$other ne $macro && [$other getName] > [$macro getName]} {
            lassign [box_um [$other getBBox]] ox1 oy1 ox2 oy2
            if {$x1 < $ox2 && $x2 > $ox1 && $y1 < $oy2 && $y2 > $oy1} {
                lappend bad "[$macro getName] overlaps [$other getName]"
            }
        }
    }
}
verdict [expr {[llength $bad] == 0}] macros "[llength $macros] macros [join $bad {, }]"

# Side of a macro that holds its signal pins
proc pin_side {macro} {
    lassign [box_um [$macro getBBox]] x1 y1 x2 y2
    set sums {west 0 east 0 south 0 north 0}
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            continue
        }
        set x [um $x]
        set y [um $y]
        set distances [list west [expr {$x - $x1}] east [expr {$x2 - $x}] south [expr {$y - $y1}] north [expr {$y2 - $y}]]
        set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        dict incr sums $side
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $sums] 0]
}

# Pins of a port: side, layer and height
proc port_pin {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x1 y1 x2 y2
            set layer [[$box getTechLayer] getName]
            if {abs($x1 - $::die_x1) < 0.01} {
                set side west
            } elseif {abs($x2 - $::die_x2) < 0.01} {
                set side east
            } elseif {abs($y1 - $::die_y1) < 0.01} {
                set side south
            } elseif {abs($y2 - $::die_y2) < 0.01} {
                set side north
            } else {
                set side inside
            }
            return [list $side $layer [expr {($y1 + $y2) / 2.0}] [expr {($x1 + $x2) / 2.0}]]
        }
    }
    return {}
}

# Ports matching a pattern must lie on one side, on one of the layers
proc check_side {pattern side layers} {
    set count 0
    set bad {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr count
        lassign [port_pin $name] actual layer
        if {$actual ne $side || ($layers ne "*" && $layer ni $layers)} {
            lappend bad "$name ($actual $layer)"
        }
    }
    verdict [expr {$count > 0 && [llength $bad] == 0}] "pins $pattern" \
        "$count on the $side edge on $layers [lrange $bad 0 4]"
}

# Port pairs must face each other at one height on one layer
proc check_pairs {pairs label} {
    set bad {}
    foreach {west east} $pairs {
        lassign [port_pin $west] west_side west_layer west_y
        lassign [port_pin $east] east_side east_layer east_y
        if {$west_side ne "west" || $east_side ne "east" || $west_layer ne $east_layer || abs($west_y - $east_y) > 0.001} {
            lappend bad "$west/$east"
        }
    }
    verdict [expr {[llength $pairs] > 0 && [llength $bad] == 0}] "heights $label" \
        "[expr {[llength $pairs] / 2}] pairs, [llength $bad] apart [lrange $bad 0 3]"
}

proc bits {name width} {
    set list {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend list "$name\[$bit\]"
    }
    return $list
}

proc zip {left right} {
    set pairs {}
    foreach a $left b $right {
        lappend pairs $a $b
    }
    return $pairs
}

# Supply pins on the level's supply layer
proc check_supply_pins {layer} {
    set bad {}
    set count 0
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr count
                if {[[$box getTechLayer] getName] ne $layer} {
                    lappend bad [$bterm getName]
                }
            }
        }
    }
    verdict [expr {$count > 0 && [llength $bad] == 0}] "supply pins" "$count shapes, all on $layer [lsort -unique $bad]"
}

# Signal pins no higher than the top routing layer
proc check_layers {low high} {
    set tech [[ord::get_db] getTech]
    set low_level [[$tech findLayer $low] getRoutingLevel]
    set high_level [[$tech findLayer $high] getRoutingLevel]
    set bad {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level > $high_level || $level < $low_level} {
                    lappend bad [$bterm getName]
                }
            }
        }
    }
    set flow_low [setting MIN_ROUTING_LAYER]
    set flow_high [setting MAX_ROUTING_LAYER]
    verdict [expr {$flow_low eq $low && $flow_high eq $high && [llength $bad] == 0}] "routing layers" \
        "flow $flow_low to $flow_high, required $low to $high, [llength $bad] pins outside [lrange $bad 0 3]"
}

# Trace a net back through buffers to the port that drives it
proc source_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return "logic:[$inst getName]"
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Find the next chain stage behind a net, through repair buffers and inverter pairs
proc next_stage {net port} {
    set queue [list [list $net 0]]
    for {set index 0} {$index < [llength $queue] && $index < 400} {incr index} {
        lassign [lindex $queue $index] current inverted
        if {!$inverted} {
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq "scan_out\[$port\]"} {
                    return [list out NULL]
                }
            }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SCD"} {
                    return [list flop $inst]
                } elseif {$pin eq "D" && [string match sg13g2_dllrq* $master]} {
                    return [list latch $inst]
                }
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match sg13g2_buf* $master]} {
                set output [[$inst findITerm X] getNet]
                set flip 0
            } elseif {[string match sg13g2_inv* $master]} {
                set output [[$inst findITerm Y] getNet]
                set flip 1
            } else {
                continue
            }
            if {$output ne "NULL"} {
                lappend queue [list $output [expr {$inverted ^ $flip}]]
            }
        }
    }
    return [list none NULL]
}

# Scan chains, from each scan input to its scan output
proc check_chains {ports} {
    set scan_flops {}
    set plain {}
    set enable_bad 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            dict set scan_flops [$inst getName] 0
            if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
                incr enable_bad
            }
        } elseif {[string match sg13g2_df* $master]} {
            lappend plain [$inst getName]
        }
    }
    verdict [expr {[llength $plain] == 0}] "scan flops" \
        "[dict size $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 3]"
    verdict [expr {$enable_bad == 0}] "scan enable" "$enable_bad scan flops not on the scan_en tree"

    set lengths {}
    set problems {}
    foreach port $ports {
        set net [[$::block findBTerm "scan_in\[$port\]"] getNet]
        set length 0
        set last "NULL"
        set roots {}
        set reached 0
        for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
            lassign [next_stage $net $port] kind inst
            set net "NULL"
            if {$kind eq "out"} {
                set reached 1
            } elseif {$kind eq "flop"} {
                set net [[$inst findITerm Q] getNet]
                if {[dict exists $scan_flops [$inst getName]]} {
                    dict incr scan_flops [$inst getName]
                }
                incr length
                set last $inst
                set root [source_port [[$inst findITerm CLK] getNet]]
                if {[llength $roots] > 0 && [lindex $roots end] ne $root} {
                    lappend problems "chain $port changes clock at [$inst getName] without a lockup latch"
                }
                lappend roots $root
            } elseif {$kind eq "latch"} {
                set net [[$inst findITerm Q] getNet]
                set roots {}
            }
        }
        if {!$reached} {
            lappend problems "chain $port does not reach scan_out\[$port\] after $length flops"
        }
        if {$last ne "NULL"} {
            set data_root [source_port [[$last findITerm D] getNet]]
            set data [[$last findITerm D] getNet]
            set constant 0
            if {$data ne "NULL"} {
                foreach iterm [$data getITerms] {
                    if {[$iterm isOutputSignal] && [string match sg13g2_tiehi [[[$iterm getInst] getMaster] getName]]} {
                        set constant 1
                    }
                }
            }
            set reset_root [source_port [[$last findITerm RESET_B] getNet]]
            set resets [setting RESET_PORTS]
            if {$data_root in $resets || ($constant && $reset_root in $resets)} {
                lappend problems "chain $port ends on the synchronizer stage [$last getName]"
            }
        }
        lappend lengths $length
    }
    set missing 0
    set twice 0
    dict for {name count} $scan_flops {
        if {$count == 0} {
            incr missing
        } elseif {$count > 1} {
            incr twice
        }
    }
    verdict [expr {[llength $problems] == 0}] "chains" "[llength $ports] chains, lengths $lengths [join $problems {; }]"
    verdict [expr {$missing == 0 && $twice == 0}] "chain cover" "$missing scan flops on no chain, $twice on two"
    if {[llength $lengths] > 0} {
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        verdict [expr {$longest - $shortest <= 0.05 * $longest + 2}] "chain balance" "$shortest to $longest flops"
    }
}

# Level rules
if {$level eq "aa_slice"} {
    set width [expr {$core_x2 - $core_x1}]
    set height [expr {$core_y2 - $core_y1}]
    verdict [expr {$height / $width > 1.8 && $height / $width < 2.2}] "aspect" [format "core %.2f times as tall as wide" [expr {$height / $width}]]

    # Pool SRAMs upright in the north half, pins facing across the channel
    set pools {}
    set heads {}
    foreach macro $macros {
        switch [[$macro getMaster] getName] {
            RM_IHPSG13_1P_512x64_c2_bm_bist { lappend pools $macro }
            RM_IHPSG13_1P_256x16_c2_bm_bist { lappend heads $macro }
        }
    }
    verdict [expr {[llength $pools] == 2 && [llength $heads] == 1}] "sram count" "[llength $pools] pool, [llength $heads] head"
    if {[llength $pools] == 2 && [llength $heads] == 1} {
        set pools [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pools]
        lassign $pools west east
        lassign [box_um [$west getBBox]] wx1 wy1 wx2 wy2
        lassign [box_um [$east getBBox]] ex1 ey1 ex2 ey2
        set upright [expr {[$west getOrient] in {R90 R270 MXR90 MYR90} && [$east getOrient] in {R90 R270 MXR90 MYR90}}]
        verdict $upright "pool orientation" "[$west getOrient] and [$east getOrient]"
        set west_side [pin_side $west]
        set east_side [pin_side $east]
        verdict [expr {$west_side eq "east" && $east_side eq "west"}] "pool pins" "west SRAM pins $west_side, east SRAM pins $east_side"
        set channel [expr {$ex1 - $wx2}]
        set nominal [setting SLICE_POOL_CHANNEL]
        verdict [expr {abs($channel - $nominal) <= 25}] "pool channel" [format "%.2f um between the pin edges (%s)" $channel $nominal]
        set middle [expr {($core_y1 + $core_y2) / 2.0}]
        verdict [expr {($wy1 + $wy2) / 2.0 > $middle && ($ey1 + $ey2) / 2.0 > $middle}] "pool north" \
            [format "centres at %.1f and %.1f um, core middle %.1f um" [expr {($wy1 + $wy2) / 2.0}] [expr {($ey1 + $ey2) / 2.0}] $middle]

        # Head SRAM at the channel's south end, pins towards the insertion logic
        set head [lindex $heads 0]
        lassign [box_um [$head getBBox]] hx1 hy1 hx2 hy2
        set head_side [pin_side $head]
        set below [expr {$hy2 <= min($wy1, $ey1)}]
        set beside [expr {$hx2 <= $wx2 + 1.0 || $hx1 >= $ex1 - 1.0}]
        verdict [expr {$below && $beside && $head_side in {south east west}}] "head sram" \
            [format "top %.1f um under the pools at %.1f um, x %.1f to %.1f, pins %s" $hy2 [expr {min($wy1, $ey1)}] $hx1 $hx2 $head_side]
    }

    # Soft blockages at the slots beside the SRAMs
    set soft 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            incr soft
        }
    }
    verdict [expr {$soft >= 4}] "soft blockages" "$soft soft placement blockages"

    # Pins
    check_side frag_in_* west {Metal3 Metal5}
    check_side frag_out_* east {Metal3 Metal5}
    check_side pix_in_* west {Metal3 Metal5}
    check_side pix_out_* east {Metal3 Metal5}
    check_side ret_out* west {Metal3 Metal5}
    check_side ret_in* east {Metal3 Metal5}
    check_side clk north *
    check_side rst_n north *
    check_side scan_* south *
    check_side test_mode south *
    check_pairs [zip [concat [bits frag_in_sel 4] [bits frag_in_data 128]] [concat [bits frag_out_sel 4] [bits frag_out_data 128]]] fragment
    check_pairs [zip [concat pix_in_valid pix_in_ready [bits pix_in_data 128]] [concat pix_out_valid pix_out_ready [bits pix_out_data 128]]] pixel
    check_pairs [zip [bits ret_out 21] [bits ret_in 21]] "return lanes"
    lassign [port_pin clk] side layer y x
    verdict [expr {abs($x - ($die_x1 + $die_x2) / 2.0) < 10.0}] "clock pin" [format "clk at x %.2f um" $x]

    check_layers Metal2 Metal5
    check_supply_pins TopMetal1
    check_chains [setting SCAN_CHAIN_PORTS]
} else {
    source [file join [file dirname [info script]] check_floorplan_top.tcl]
}

# Fail on rows that name no item of this level, or an item that passed
dict for {item state} $listed {
    if {$state eq "0"} {
        incr failed
        puts "FAIL  pending: check_floorplan:$level:$item names no item of this check"
    } elseif {$state eq "passed"} {
        incr failed
        puts "FAIL  pending: nothing fails under check_floorplan:$level:$item, remove the row"
    }
}

puts "check_floorplan: $passed passed, $failed failed, $open open"
if {$failed > 0} {
    exit 1
}
