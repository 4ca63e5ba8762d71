# SRAM capture register placement

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set gap [expr {round(($::env(SLICE_MACRO_HALO) + 0.5) * $dbu)}]

# Follow a net forward through buffers to the flops that it feeds
proc ::capture_loads {net} {
    set flops {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 50} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend flops $inst
            } elseif {[string match sg13g2_buf* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $flops
}

# Find the row piece under a point
proc ::capture_row {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    return "NULL"
}

# Put each flop behind an SRAM data output just outside the halo, facing its pin
# The router's placer weighs the turned SRAMs' pins poorly and drew the capture flops to the
# far side of the SRAM, 200 um from their pins. The read path leaves about 1.1 ns after the SRAM's
# clock-to-output, so the flops are fixed next to the pins before the timing-driven placement.
set occupied {}
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set distances [list west [expr {$pin_x - [$box xMin]}] east [expr {[$box xMax] - $pin_x}] \
            south [expr {$pin_y - [$box yMin]}] north [expr {[$box yMax] - $pin_y}]]
        set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        foreach flop [::capture_loads [$iterm getNet]] {
            set width [[$flop getMaster] getWidth]
            switch $side {
                east  { set x [expr {[$box xMax] + $gap}]; set y $pin_y; set step [list 0 1] }
                west  { set x [expr {[$box xMin] - $gap - $width}]; set y $pin_y; set step [list 0 1] }
                south { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMin] - $gap}]; set step [list 1 0] }
                north { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMax] + $gap}]; set step [list 1 0] }
            }

            # Find a free place on a row, moving along the SRAM's edge
            for {set try 0} {$try < 40} {incr try} {
                set shift [expr {($try % 2 ? -1 : 1) * (($try + 1) / 2)}]
                set row_y [expr {$y + [lindex $step 1] * $shift * 3780}]
                set col_x [expr {$x + [lindex $step 0] * $shift * $width}]
                set row [::capture_row [expr {$col_x + $width / 2}] $row_y]
                if {$row eq "NULL"} {
                    continue
                }
                set row_box [$row getBBox]
                set site [[$row getSite] getWidth]
                set col_x [expr {[$row_box xMin] + (($col_x - [$row_box xMin]) / $site) * $site}]
                if {$col_x < [$row_box xMin] || $col_x + $width > [$row_box xMax]} {
                    continue
                }
                set key [$row_box yMin]
                set clash 0
                foreach span [dict get [dict merge [dict create $key {}] $occupied] $key] {
                    lassign $span left right
                    if {$col_x < $right && $col_x + $width > $left} {
                        set clash 1
                    }
                }
                if {!$clash} {
                    dict lappend occupied $key [list $col_x [expr {$col_x + $width}]]
                    $flop setOrient [$row getOrient]
                    $flop setLocation $col_x [$row_box yMin]
                    $flop setPlacementStatus FIRM
                    incr moved
                    break
                }
            }
        }
    }
}
puts "capture place: $moved flops fixed beside their SRAM outputs"
