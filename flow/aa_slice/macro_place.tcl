# Slice macro placement

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# Find the SRAMs by their masters
set pools {}
set heads {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_1P_512x64_c2_bm_bist { lappend pools $inst }
        RM_IHPSG13_1P_256x16_c2_bm_bist { lappend heads $inst }
    }
}
if {[llength $pools] != 2 || [llength $heads] != 1} {
    error "macro place: expected two pool SRAMs and one head SRAM, found [llength $pools] and [llength $heads]"
}
set pools [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pools]
set head [lindex $heads 0]

# Snap a coordinate to the site or row grid of the core
proc ::slice_snap {value origin pitch} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Stand the pool SRAMs upright along the north edge
# Turned a quarter, each is 191.34 um wide and 784.48 um tall. R90 puts the west SRAM's pins on
# its east edge and R270 the east SRAM's on its west edge, so the pins face each other across
# the channel and the list hop stays inside it.
set pool_width [expr {[[[lindex $pools 0] getMaster] getHeight] / double($dbu)}]
set pool_height [expr {[[[lindex $pools 0] getMaster] getWidth] / double($dbu)}]
set channel $::env(SLICE_POOL_CHANNEL)
set core_width [expr {$core_right - $core_left}]
set outer_gap [expr {($core_width - 2 * $pool_width - $channel) / 2.0}]
set pool_bottom [::slice_snap [expr {$core_top - $pool_height}] $core_bottom $row_height]
if {$pool_bottom + $pool_height > $core_top} {
    set pool_bottom [expr {$pool_bottom - $row_height}]
}
set west_x [::slice_snap [expr {$core_left + $outer_gap}] $core_left $site_width]
set east_x [::slice_snap [expr {$core_right - $outer_gap - $pool_width}] $core_left $site_width]
place_macro -macro_name [[lindex $pools 0] getName] -location [list $west_x $pool_bottom] -orientation R90 -exact
place_macro -macro_name [[lindex $pools 1] getName] -location [list $east_x $pool_bottom] -orientation R270 -exact
puts [format "macro place: pool SRAMs at x %.2f and %.2f, y %.2f, channel %.2f um, outer gaps %.2f um" \
    $west_x $east_x $pool_bottom [expr {$east_x - $west_x - $pool_width}] $outer_gap]

# Put the head SRAM under the west pool SRAM at the channel's mouth
# In R0 its pins face south, towards the insertion front end. Its east edge stays west of the
# channel, so the mouth is open to the full channel width.
set head_width [expr {[[$head getMaster] getWidth] / double($dbu)}]
set head_height [expr {[[$head getMaster] getHeight] / double($dbu)}]
set head_gap [expr {2 * $::env(SLICE_MACRO_HALO)}]
set head_x [::slice_snap [expr {$west_x + $pool_width - $head_width}] $core_left $site_width]
if {$head_x < $core_left} {
    set head_x $core_left
}
set head_y [::slice_snap [expr {$pool_bottom - $head_gap - $head_height}] $core_bottom $row_height]
if {$head_y + $head_height > $pool_bottom - $head_gap} {
    set head_y [expr {$head_y - $row_height}]
}
place_macro -macro_name [$head getName] -location [list $head_x $head_y] -orientation R0 -exact
puts [format "macro place: head SRAM at x %.2f, y %.2f" $head_x $head_y]

# Fix the SRAMs
foreach inst [concat $pools $heads] {
    $inst setPlacementStatus FIRM
}

# Keep the channel mouths open for wires
# Every wire between the channel or the strips beside the SRAMs and the south half passes the
# SRAMs' south corners below Metal5. Soft blockages there keep the placer's logic out of the
# mouths and still take repair buffers.
set halo $::env(SLICE_MACRO_HALO)
set mouth $::env(SLICE_MOUTH_BLOCKAGE)
set corners [list $west_x [expr {$west_x + $pool_width}] $east_x [expr {$east_x + $pool_width}]]
foreach corner $corners side {-1 1 -1 1} {
    if {$side < 0} {
        set box [list [expr {$corner - $halo - $mouth}] [expr {$pool_bottom - $halo - $mouth}] [expr {$corner - $halo}] [expr {$pool_bottom + $mouth}]]
    } else {
        set box [list [expr {$corner + $halo}] [expr {$pool_bottom - $halo - $mouth}] [expr {$corner + $halo + $mouth}] [expr {$pool_bottom + $mouth}]]
    }
    set box [list [expr {max([lindex $box 0], $core_left)}] [lindex $box 1] [expr {min([lindex $box 2], $core_right)}] [lindex $box 3]]

    # Skip a corner that the head SRAM already closes
    lassign $box x1 y1 x2 y2
    if {$x2 > $head_x - $halo && $x1 < $head_x + $head_width + $halo && $y1 < $head_y + $head_height + $halo} {
        set y1 [expr {$head_y + $head_height + $halo}]
    }
    if {$x2 - $x1 > 1.0 && $y2 - $y1 > 1.0} {
        create_blockage -region [list $x1 $y1 $x2 $y2] -soft
        puts [format "macro place: soft blockage %.2f %.2f %.2f %.2f" $x1 $y1 $x2 $y2]
    }
}

# Keep the passage west of the head SRAM open
# Every wire between the west strip and the south half runs through it, and its cells' pins
# took the Metal2 that those wires need (global route overflowed there).
set passage [list $core_left [expr {$head_y - $halo}] [expr {$head_x - $halo}] [expr {$pool_bottom - $halo}]]
if {[lindex $passage 2] - [lindex $passage 0] > 1.0} {
    create_blockage -region $passage -soft
    puts [format "macro place: soft blockage %.2f %.2f %.2f %.2f" {*}$passage]
}
