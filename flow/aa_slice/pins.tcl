# Slice pin placement

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set track 0.42
set pin_pitch [expr {2 * $track}]

# Place one pin on an edge at a height on the track grid
proc ::slice_pin {name layer x y} {
    set y [expr {round($y / 0.42) * 0.42}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Place a list of pins upwards from a height, alternating Metal3 and Metal5
# A pin's height and layer follow only from its place in the list, so two lists of equal order
# on opposite edges line up exactly.
proc ::slice_band {names x start pitch} {
    set index 0
    foreach name $names {
        set layer [expr {$index % 2 ? "Metal5" : "Metal3"}]
        ::slice_pin $name $layer $x [expr {$start + $index * $pitch}]
        incr index
    }
    return [expr {$start + $index * $pitch}]
}

proc ::slice_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Return lanes, lowest in the corridor
# ret_in[k] on the east edge meets the neighbour's ret_out[k], so both take row k of the band.
set lane_start [expr {$core_bottom + $::env(SLICE_CORRIDOR_START)}]
set west_end [::slice_band [::slice_bits ret_out 28] 0 $lane_start $pin_pitch]
::slice_band [::slice_bits ret_in 21] $die_width $lane_start $pin_pitch

# Fragment feedthrough
set fragment_start [expr {$west_end + $::env(SLICE_CORRIDOR_GAP)}]
set fragment_west [concat [::slice_bits frag_in_sel 4] [::slice_bits frag_in_data 128]]
set fragment_east [concat [::slice_bits frag_out_sel 4] [::slice_bits frag_out_data 128]]
set fragment_end [::slice_band $fragment_west 0 $fragment_start $pin_pitch]
::slice_band $fragment_east $die_width $fragment_start $pin_pitch

# Pixel feedthrough, with the ready running west beside the valid
set pixel_start [expr {$fragment_end + $::env(SLICE_CORRIDOR_GAP)}]
set pixel_west [concat pix_in_valid pix_in_ready [::slice_bits pix_in_data 128]]
set pixel_east [concat pix_out_valid pix_out_ready [::slice_bits pix_out_data 128]]
set pixel_end [::slice_band $pixel_west 0 $pixel_start $pin_pitch]
::slice_band $pixel_east $die_width $pixel_start $pin_pitch
puts [format "pins: corridor from %.2f to %.2f um" $lane_start $pixel_end]

# Clock and reset on the north edge, over the channel
# The top's clock trunk runs in the band north of the slices and drops into each slice here.
set centre [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer Metal4 -location [list $centre $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal4 -location [list [expr {$centre + 20.0}] $die_height] -force_to_die_boundary

# Scan and test on the south edge
# Each chain runs through a quarter of the slice's width, so its ports sit under that quarter.
place_pin -pin_name scan_en -layer Metal4 -location [list [expr {$centre - 10.0}] 0] -force_to_die_boundary
place_pin -pin_name test_mode -layer Metal4 -location [list [expr {$centre + 10.0}] 0] -force_to_die_boundary
set quarter [expr {$die_width / 4.0}]
for {set chain 0} {$chain < 4} {incr chain} {
    place_pin -pin_name "scan_in\[$chain\]" -layer Metal4 \
        -location [list [expr {($chain + 0.25) * $quarter}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer Metal4 \
        -location [list [expr {($chain + 0.75) * $quarter}] 0] -force_to_die_boundary
}

# Check that every pin is placed
set loose {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend loose [$bterm getName]
    }
}
if {[llength $loose] > 0} {
    error "pins: [llength $loose] pins not placed: [lrange $loose 0 9]"
}
