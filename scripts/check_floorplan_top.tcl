# Floorplan and scan check, top rules

set width [expr {$die_x2 - $die_x1}]
set height [expr {$die_y2 - $die_y1}]
verdict [expr {$width / $height > 2.1 && $width / $height < 2.5}] "aspect" [format "die %.2f times as wide as tall" [expr {$width / $height}]]

# Slices in a row from west to east, north up, with plain channels
set slices {}
foreach macro $macros {
    if {[[$macro getMaster] getName] eq "aa_slice"} {
        lappend slices $macro
    }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
verdict [expr {[llength $slices] == 4}] "slice count" "[llength $slices] slices"
set bad {}
set previous ""
set channels {}
foreach slice $slices {
    lassign [box_um [$slice getBBox]] x1 y1 x2 y2
    if {[$slice getOrient] ne "R0"} {
        lappend bad "[$slice getName] in [$slice getOrient]"
    }
    if {$previous ne ""} {
        lassign $previous px1 py1 px2 py2
        lappend channels [format %.2f [expr {$x1 - $px2}]]
        if {$x1 - $px2 > 20.0 || $x1 < $px2 || abs($y1 - $py1) > 0.001} {
            lappend bad "[$slice getName] not in line east of its neighbour"
        }
    }
    set previous [list $x1 $y1 $x2 $y2]
}
verdict [expr {[llength $bad] == 0}] "slice row" "channels $channels um [join $bad {, }]"
if {[llength $slices] == 4} {
    lassign [box_um [[lindex $slices 0] getBBox]] sx1 sy1
    lassign [box_um [[lindex $slices 3] getBBox]] ex1 ey1 ex2 ey2
    set south [expr {$sy1 - $core_y1}]
    set north [expr {$core_y2 - $ey2}]
    verdict [expr {$south >= 25.0 && $north >= 25.0}] "bands" [format "%.2f um south, %.2f um north of the slices" $south $north]

    # Strips at both ends hold the top's cells
    set west_cells 0
    set east_cells 0
    set elsewhere 0
    foreach inst $cells {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        if {$x2 <= $sx1} {
            incr west_cells
        } elseif {$x1 >= $ex2} {
            incr east_cells
        } else {
            incr elsewhere
        }
    }
    verdict [expr {$west_cells > 0 && $east_cells > 0}] "strips" "$west_cells cells west, $east_cells east, $elsewhere in the bands and channels"

    # Link pins at the rows of the slices they feed
    proc instance_pin_y {inst name} {
        set iterm [$inst findITerm $name]
        set box [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        lassign [box_um [$inst getBBox]] x1 y1
        set local [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
        return [expr {$y1 + $local}]
    }
    set first [lindex $slices 0]
    set last [lindex $slices 3]
    set bad {}
    for {set bit 0} {$bit < 128} {incr bit} {
        lassign [port_pin "frag_data\[$bit\]"] side layer y
        if {abs($y - [instance_pin_y $first "frag_in_data\[$bit\]"]) > 0.001} {
            lappend bad "frag_data\[$bit\]"
        }
        lassign [port_pin "pix_data\[$bit\]"] side layer y
        if {abs($y - [instance_pin_y $last "pix_out_data\[$bit\]"]) > 0.001} {
            lappend bad "pix_data\[$bit\]"
        }
    }
    verdict [expr {[llength $bad] == 0}] "link rows" "[llength $bad] link pins off their slice rows [lrange $bad 0 3]"
    set bad {}
    for {set index 0} {$index < 3} {incr index} {
        set west [lindex $slices $index]
        set east [lindex $slices [expr {$index + 1}]]
        for {set bit 0} {$bit < 128} {incr bit} {
            if {abs([instance_pin_y $west "frag_out_data\[$bit\]"] - [instance_pin_y $east "frag_in_data\[$bit\]"]) > 0.001} {
                lappend bad "[$west getName] frag_out_data\[$bit\]"
            }
        }
    }
    verdict [expr {[llength $bad] == 0}] "neighbour rows" "[llength $bad] slice pins off their neighbour's rows"
}

# Pins
check_side frag_* west {Metal3 Metal5}
check_side pix_* east {Metal3 Metal5}
check_side s_axi_* north *
check_side irq north *
check_side clk north *
check_side axi_clk north *
check_side rst_n north *
check_side axi_rst_n north *
check_side scan_* south *
check_side test_mode south *
set west_end [expr {$die_x1 + 0.15 * $width}]
set bad {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match s_axi_* $name] || $name in {irq axi_clk rst_n axi_rst_n}} {
        lassign [port_pin $name] side layer y x
        if {$x > $west_end} {
            lappend bad $name
        }
    }
}
verdict [expr {[llength $bad] == 0}] "register port" "[llength $bad] pins east of the west end [lrange $bad 0 3]"
lassign [port_pin clk] side layer y x
verdict [expr {abs($x - ($die_x1 + $die_x2) / 2.0) < 20.0}] "clock pin" [format "clk at x %.2f um" $x]

check_layers Metal2 TopMetal1
check_supply_pins TopMetal2
check_chains [setting SCAN_CHAIN_PORTS]
