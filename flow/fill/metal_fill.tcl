# Metal fill of a routed level

read_db $::env(FILL_IN_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set start [clock milliseconds]
set nets_before [llength [$block getNets]]
puts "fill: [$block getName] from $::env(FILL_IN_ODB)"

proc microns {value} {
    return [expr {round($value * $::dbu)}]
}

# Keep the level's layers of the rule file
# The rule file holds only names and numbers, so its JSON maps onto Tcl lists directly.
set stream [open $::env(FILL_RULES)]
set rules [lindex [string map {: " " , " " [ "{" ] "}"} [read $stream]] 0]
close $stream
set fill_spacing [dict create]
set entries {}
foreach name $::env(FILL_LAYERS) {
    set rule [dict get $rules layers $name]
    set shapes [dict get $rule non-opc]
    dict set fill_spacing $name [dict get $shapes space_to_non_fill]
    lappend entries [format {"%s": {"layer": %s, "datatype": %s, "name": "%s", "space_to_outline": %s,
        "non-opc": {"datatype": %s, "width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
        $name [dict get $rule layer] [dict get $rule datatype] $name [dict get $rule space_to_outline] \
        [dict get $shapes datatype] [join [dict get $shapes width] ", "] [join [dict get $shapes height] ", "] \
        [dict get $shapes space_to_fill] [dict get $shapes space_to_non_fill]]
}
set level_rules [file join [file dirname $::env(FILL_OUT_ODB)] metal_fill_rules.json]
set stream [open $level_rules w]
puts $stream "{\"layers\": {\n[join $entries ",\n"]\n}}"
close $stream
puts "fill: layers $::env(FILL_LAYERS)"

# Hold keep-outs as boxes of a temporary special net
# The fill command keeps its spacing to net shapes but not to routing obstructions, so each
# keep-out is a special-wire box, grown by the wanted spacing less the rule's own spacing.
set keepout_net [odb::dbNet_create $block fill_keepout]
$keepout_net setSpecial
$keepout_net setSigType SIGNAL
set keepout_wire [odb::dbSWire_create $keepout_net ROUTED]
set keepout_count [dict create]

proc keep_out {layer xmin ymin xmax ymax space kind} {
    if {![dict exists $::fill_spacing $layer]} {
        return
    }
    set grow [expr {max(0, [microns $space] - [microns [dict get $::fill_spacing $layer]])}]
    odb::dbSBox_create $::keepout_wire [$::tech findLayer $layer] \
        [expr {$xmin - $grow}] [expr {$ymin - $grow}] [expr {$xmax + $grow}] [expr {$ymax + $grow}] NONE
    dict incr ::keepout_count $kind
}

# Keep out of the blocks and their halos
set halo [microns $::env(FILL_BLOCK_HALO)]
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $blocks {
    set box [$inst getBBox]
    foreach layer $::env(FILL_BLOCK_LAYERS) {
        keep_out $layer [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] 0 blocks
    }
}
puts "fill: [llength $blocks] blocks kept out with a halo of $::env(FILL_BLOCK_HALO) um on $::env(FILL_BLOCK_LAYERS)"

# Keep pin access free at the level's pins and the blocks' pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            keep_out [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                $::env(FILL_PIN_SPACE) pins
        }
    }
}
foreach inst $blocks {
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                keep_out [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
                    $::env(FILL_PIN_SPACE) pins
            }
        }
    }
}

# Keep wider spacing beside the given nets' wires
# Via shapes are kept out on both of their metal layers.
proc keep_out_wires {net space kind} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [[$shape getVia] getTechVia]
            }
            set via_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set via_layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $via_layers {
            keep_out $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $space $kind
        }
    }
}

# Space fill from clock nets
set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
foreach net $clock_nets {
    keep_out_wires $net $::env(FILL_CLOCK_SPACE) clock
}
puts "fill: [llength $clock_nets] clock nets spaced $::env(FILL_CLOCK_SPACE) um from fill"

# Space fill from the nets on the pool SRAMs' pins
set hop_nets [dict create]
foreach inst $blocks {
    if {[[$inst getMaster] getName] ni $::env(FILL_HOP_MASTERS)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set hop_nets [$net getName] $net
        }
    }
}
dict for {name net} $hop_nets {
    keep_out_wires $net $::env(FILL_HOP_SPACE) hop
}
puts "fill: [dict size $hop_nets] nets on the pins of $::env(FILL_HOP_MASTERS) spaced $::env(FILL_HOP_SPACE) um from fill"

# Keep every layer its edge margin, or its own fill spacing where that is wider
# The top's wires end at the slices' edges, so the top metals keep their 3.2 um there too.
set die [$block getDieArea]
set width [microns 1]
foreach layer $::env(FILL_LAYERS) {
    keep_out $layer [expr {[$die xMin] - $width}] [$die yMin] [$die xMin] [$die yMax] $::env(FILL_EDGE_SPACE) edge
    keep_out $layer [$die xMax] [$die yMin] [expr {[$die xMax] + $width}] [$die yMax] $::env(FILL_EDGE_SPACE) edge
    keep_out $layer [$die xMin] [expr {[$die yMin] - $width}] [$die xMax] [$die yMin] $::env(FILL_EDGE_SPACE) edge
    keep_out $layer [$die xMin] [$die yMax] [$die xMax] [expr {[$die yMax] + $width}] $::env(FILL_EDGE_SPACE) edge
}
puts "fill: keep-out boxes $keepout_count"

# Fill the die
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
density_fill -rules $level_rules -area $area

# Remove the keep-outs
odb::dbNet_destroy $keepout_net
if {[llength [$block getNets]] != $nets_before} {
    error "fill: the temporary keep-out net is still in the database"
}

# Count the fill
set die_area [expr {double([$die dx]) * [$die dy]}]
set shapes [dict create]
set fill_area [dict create]
foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    dict incr shapes $layer
    dict set fill_area $layer [expr {([dict exists $fill_area $layer] ? [dict get $fill_area $layer] : 0) \
        + double([$rect dx]) * [$rect dy]}]
}
set report [open $::env(FILL_REPORT) w]
foreach layer $::env(FILL_LAYERS) {
    set count [expr {[dict exists $shapes $layer] ? [dict get $shapes $layer] : 0}]
    set area [expr {[dict exists $fill_area $layer] ? [dict get $fill_area $layer] : 0}]
    set line [format "fill: %-10s %8d shapes %12.0f um2 %6.2f%% of the die" $layer $count \
        [expr {$area / $dbu / $dbu}] [expr {100.0 * $area / $die_area}]]
    puts $line
    puts $report $line
}
close $report
if {[llength [$block getFills]] == 0} {
    error "fill: no fill placed"
}

write_db $::env(FILL_OUT_ODB)
puts "fill: [llength [$block getFills]] shapes in [expr {([clock milliseconds] - $start) / 1000.0}] s"
