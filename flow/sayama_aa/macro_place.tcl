# Top macro placement

set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Find the slices and order them by their names
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "aa_slice"} {
        lappend slices $inst
    }
}
set slices [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 4} {
    error "macro place: expected four slices, found [llength $slices]"
}

# Stand the slices in a row from west to east, north up
# The fragment, pixel and lane pins of neighbours then face each other at equal heights across
# the channel.
set slice_width [expr {[[[lindex $slices 0] getMaster] getWidth] / double($dbu)}]
set pitch [expr {$slice_width + $::env(TOP_SLICE_CHANNEL)}]
set x [expr {$core_left + $::env(TOP_WEST_STRIP)}]
set y [expr {$core_bottom + $::env(TOP_BAND)}]
foreach slice $slices {
    place_macro -macro_name [$slice getName] -location [list $x $y] -orientation R0 -exact
    $slice setPlacementStatus FIRM
    puts [format "macro place: %s at x %.2f, y %.2f" [$slice getName] $x $y]
    set x [expr {$x + $pitch}]
}
