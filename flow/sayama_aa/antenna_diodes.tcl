# Antenna diodes at the slices' edges

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set diode_master [$db findMaster $::env(ANTENNA_DIODE_CELL)]
set reach [expr {int(($::env(MACRO_ROW_HALO) + 2.0) * $dbu)}]

# Collect the rows once
set row_boxes [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc ::on_row {x y} {
    foreach box $::antenna_row_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}
set ::antenna_row_boxes $row_boxes

# Add one diode on a net at a place
proc ::add_diode {net x y} {
    set name "antenna_diode_[incr ::antenna_diode_count]"
    set diode [odb::dbInst_create [ord::get_db_block] $::antenna_diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    # A trunk net is held against the steps' edits, so it is freed for the connection.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
}
set ::antenna_diode_master $diode_master
set ::antenna_diode_count 0

# Put a diode beside each slice input and each cell input that a slice drives
# An abstract without antenna areas hides from the router what a wire across a slice's edge adds
# to the gates inside. An input facing a channel between two slices gets none, because the
# channel has no rows, and its net is a straight wire of under 20 um between pins on one layer.
set inputs 0
set channel_inputs 0
set loads 0
foreach slice [$block getInsts] {
    if {![[$slice getMaster] isBlock]} {
        continue
    }
    set slice_box [$slice getBBox]
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[$load isInputSignal] && ![[$inst getMaster] isBlock] && [$inst getMaster] ne $diode_master} {
                    ::add_diode $net {*}[$inst getLocation]
                    incr loads
                }
            }
            continue
        }
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMin] <= [$slice_box xMin]} {
            set x [expr {[$slice_box xMin] - $reach}]
        } elseif {[$box xMax] >= [$slice_box xMax]} {
            set x [expr {[$slice_box xMax] + $reach}]
        } elseif {[$box yMax] >= [$slice_box yMax]} {
            set y [expr {[$slice_box yMax] + $reach}]
        } else {
            set y [expr {[$slice_box yMin] - $reach}]
        }
        if {![::on_row $x $y]} {
            incr channel_inputs
            continue
        }
        ::add_diode $net $x $y
        incr inputs
    }
}
puts "antenna diodes: $inputs at slice inputs, $loads at cells that slices drive, $channel_inputs channel inputs left without"

# Connect and legalize the diodes
global_connect
detailed_placement
check_placement
