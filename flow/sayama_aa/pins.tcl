# Top pin placement

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Find where the slices will stand
# The macros are placed after the pins, from the same settings, so the slice pins' places follow
# from the slice's LEF. The procedures below share these through global names, because the flow
# sources this file inside a procedure.
set slice [[ord::get_db] findMaster aa_slice]
if {$slice eq "NULL"} {
    error "pins: no LEF for aa_slice"
}
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_pitch [expr {$slice_width + $::env(TOP_SLICE_CHANNEL)}]
set slice_left [expr {$core_left + $::env(TOP_WEST_STRIP)}]
set slice_bottom [expr {$core_bottom + $::env(TOP_BAND)}]
set ::top_slice_master $slice
set ::top_slice_bottom $slice_bottom
set ::top_dbu $dbu

# Return a slice pin's layer and centre in the slice's own coordinates
proc ::slice_pin_place {name} {
    set mterm [$::top_slice_master findMTerm $name]
    if {$mterm eq "NULL"} {
        error "pins: aa_slice has no pin $name"
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::top_dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::top_dbu}]
    return [list [[$box getTechLayer] getName] $x $y]
}

# Place a top pin on the west or east edge at a slice pin's height
proc ::edge_pin {name slice_pin x} {
    lassign [::slice_pin_place $slice_pin] layer slice_x slice_y
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$::top_slice_bottom + $slice_y}]] \
        -force_to_die_boundary
}

# Fragment link on the west edge, at u_slice0's fragment rows
::edge_pin frag_valid {frag_in_sel[0]} 0
for {set bit 0} {$bit < 128} {incr bit} {
    ::edge_pin "frag_data\[$bit\]" "frag_in_data\[$bit\]" 0
}

# Credits on the west edge, beside each slice's credit lane
for {set lane 0} {$lane < 4} {incr lane} {
    ::edge_pin "frag_credit\[$lane\]" "ret_out\[[expr {7 * $lane}]\]" 0
}

# Pixel link on the east edge, at u_slice3's pixel rows
::edge_pin pix_valid pix_out_valid $die_width
::edge_pin pix_ready pix_out_ready $die_width
for {set bit 0} {$bit < 128} {incr bit} {
    ::edge_pin "pix_data\[$bit\]" "pix_out_data\[$bit\]" $die_width
}

# Register port, interrupt, clocks and resets on the north edge
# The register port, its interrupt and its clock and reset sit at the west end, over the west strip.
set x [expr {$core_left + 10.0}]
set index 0
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    if {![string match s_axi_* $bterm] && $bterm ne "irq"} {
        continue
    }
    set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name $bterm -layer $layer -location [list $x $die_height] -force_to_die_boundary
    set x [expr {$x + 1.92}]
    incr index
}
foreach name {axi_clk axi_rst_n rst_n} {
    set x [expr {$x + 10.0}]
    place_pin -pin_name $name -layer Metal4 -location [list $x $die_height] -force_to_die_boundary
}
place_pin -pin_name clk -layer Metal4 -location [list [expr {$die_width / 2.0}] $die_height] -force_to_die_boundary

# Scan ports on the south edge, under each slice's own
for {set index 0} {$index < 4} {incr index} {
    set origin [expr {$slice_left + $index * $slice_pitch}]
    for {set chain 0} {$chain < 4} {incr chain} {
        foreach direction {in out} {
            lassign [::slice_pin_place "scan_$direction\[$chain\]"] layer slice_x
            place_pin -pin_name "scan_$direction\[[expr {4 * $index + $chain}]\]" -layer $layer \
                -location [list [expr {$origin + $slice_x}] 0] -force_to_die_boundary
        }
    }
}

# Scan ports of the top's own chains under the west strip
for {set chain 16} {$chain < 20} {incr chain} {
    set x [expr {$core_left + 20.0 + ($chain - 16) * 80.0}]
    place_pin -pin_name "scan_in\[$chain\]" -layer Metal4 -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer Metal4 -location [list [expr {$x + 40.0}] 0] -force_to_die_boundary
}

# Scan enable and test mode in the middle of the south band, where their trunks start
set centre [expr {$die_width / 2.0}]
place_pin -pin_name scan_en -layer Metal4 -location [list [expr {$centre - 10.0}] 0] -force_to_die_boundary
place_pin -pin_name test_mode -layer Metal4 -location [list [expr {$centre + 10.0}] 0] -force_to_die_boundary

# Check that every pin is placed
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose] > 0} {
    error "pins: [llength $loose] pins not placed: [lrange $loose 0 9]"
}
