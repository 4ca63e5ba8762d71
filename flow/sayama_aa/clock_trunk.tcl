# Core clock trunk

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set step [expr {$::env(CLOCK_TRUNK_STEP) * $dbu}]

# Find the slices and the north band above them
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices $inst
    }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 4} {
    error "clock trunk: expected four slices, found [llength $slices]"
}
set slice_top [expr {[[[lindex $slices 0] getBBox] yMax] / double($dbu)}]
set west_edge [[[lindex $slices 0] getBBox] xMin]
set east_edge [[[lindex $slices end] getBBox] xMax]
set band_y [expr {int(($slice_top + $core_top) / 2.0 * $dbu)}]

# Sort the clock's loads into branches
# Each slice's clock pin is a branch of its own. Every other load belongs to the strip on its
# side of the slice row.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set branches {}
set strip_loads {}
set loose 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        set box [$iterm getBBox]
        dict set branches $name kind slice
        dict set branches $name target [list [expr {([$box xMin] + [$box xMax]) / 2}] $band_y]
        dict set branches $name loads [list $iterm]
        continue
    }
    lassign [$inst getLocation] x y
    if {$x < $west_edge} {
        set name west_strip
    } elseif {$x > $east_edge} {
        set name east_strip
    } else {
        set name [expr {$x - $west_edge < $east_edge - $x ? "west_strip" : "east_strip"}]
        incr loose
    }
    dict set branches $name kind strip
    dict lappend strip_loads $name $iterm
}
dict for {name loads} $strip_loads {
    dict set branches $name loads $loads
}
if {$loose > 0} {
    puts "clock trunk: $loose clock loads between the strips join the nearer strip"
}

# Put each strip's tap at the centre of its loads
dict for {name branch} $branches {
    if {[dict get $branch kind] ne "strip"} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm [dict get $branch loads] {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength [dict get $branch loads]]
    dict set branches $name target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Place the root under the clock pin
set pin_box [$clock_port getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root [odb::dbInst_create $block [$db findMaster $::env(CLOCK_TRUNK_ROOT_CELL)] clk_trunk_root]
$root setLocation $root_x $band_y
$root setPlacementStatus PLACED
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
[$root findITerm A] connect $clock_net
set root_net [odb::dbNet_create $block clk_trunk_net_root]
[$root findITerm X] connect $root_net
set ::clock_trunk_cells [list clk_trunk_root]
set ::clock_trunk_nets [list clk_trunk_net_root]
set ::clock_trunk_branches {}

# Run each branch along the band, then down to a strip's loads
# Repeaters stand at equal spacing of at most CLOCK_TRUNK_STEP, and the last one is the tap.
dict for {name branch} $branches {
    lassign [dict get $branch target] target_x target_y
    set along [expr {abs($target_x - $root_x)}]
    set down [expr {abs($band_y - $target_y)}]
    set length [expr {$along + $down}]
    set stages [expr {max(1, int(ceil(double($length) / $step)))}]
    set net $root_net
    set first ""
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set distance [expr {double($length) * $stage / $stages}]
        if {$distance <= $along} {
            set x [expr {int($root_x + ($target_x > $root_x ? 1 : -1) * $distance)}]
            set y $band_y
        } else {
            set x $target_x
            set y [expr {int($band_y - ($distance - $along))}]
        }
        set cell_name "clk_trunk_${name}_$stage"
        set cell [odb::dbInst_create $block [$db findMaster $::env(CLOCK_TRUNK_CELL)] $cell_name]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        if {$first eq ""} {
            set first "$cell_name/A"
        }
        set net [odb::dbNet_create $block "clk_trunk_net_${name}_$stage"]
        [$cell findITerm X] connect $net
        lappend ::clock_trunk_cells $cell_name
        if {$stage < $stages} {
            lappend ::clock_trunk_nets [$net getName]
        }
    }
    $net rename "clk_tap_$name"
    foreach iterm [dict get $branch loads] {
        $iterm connect $net
    }
    if {[dict get $branch kind] eq "slice"} {
        lappend ::clock_trunk_nets [$net getName]
    }
    dict set ::clock_trunk_branches $name [list kind [dict get $branch kind] first $first tap [$net getName]]
    puts [format "clock trunk: %s, %.0f um, %d stages, %d loads" $name [expr {$length / double($dbu)}] \
        $stages [llength [dict get $branch loads]]]
}

# Legalize the trunk and keep later steps off it
global_connect
detailed_placement
foreach name $::clock_trunk_cells {
    set_dont_touch [get_cells $name]
}
foreach name $::clock_trunk_nets {
    set_dont_touch [get_nets $name]
}

# Put the trunk on the thick layers, Metal5 along the band and TopMetal1 down the strips
# The router's own command for a net's layers is named in TOP_NET_LAYERS, because a clock
# layer range also moves the strips' trees and is priced apart from the routes. Pads that go in
# later take the layers over from the net they split.
{*}$::env(TOP_NET_LAYERS) $::env(CLOCK_TRUNK_LAYERS) [get_nets [concat $::clock_trunk_nets \
    [lmap name [dict keys $::clock_trunk_branches] {expr {"clk_tap_$name"}}]]]

# Collect the nets that the tree builder takes
# These are the strips' taps, the gated nets behind the clock gates on them, and the register
# port's clock with its gated nets. The trunk itself stays as built.
proc ::clock_gated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            set gated [[[$iterm getInst] findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend found [$gated getName]
            }
        }
    }
    return $found
}
set tree_nets {}
dict for {name branch} $::clock_trunk_branches {
    if {[dict get $branch kind] eq "strip"} {
        set tap [$block findNet [dict get $branch tap]]
        lappend tree_nets [$tap getName] {*}[::clock_gated_nets $tap]
    }
}
set register_clock [[$block findBTerm axi_clk] getNet]
lappend tree_nets [$register_clock getName] {*}[::clock_gated_nets $register_clock]
puts "clock trunk: tree on [llength $tree_nets] nets"
set ::env(CTS_ARGS) [list -clk_nets $tree_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none]
if {[info exists ::env(TOP_CTS_OPTIONS)]} {
    lappend ::env(CTS_ARGS) {*}$::env(TOP_CTS_OPTIONS)
}
