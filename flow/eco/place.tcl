# Placement of the new cells

read_db $::env(ECO_IN_ODB)
source $::env(ECO_IN_STATE)
set block [ord::get_db_block]
set db [ord::get_db]
set new {}
foreach name $::eco_added {
    dict set new $name 1
}

# Clear the rows of fill
set fill_before [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? $inst : [continue]}}]]
remove_fillers
puts "place: $fill_before fill cells removed"

# Put a diode beside each new input that a slice drives, as before global routing
set diode_master [$db findMaster $::env(ANTENNA_DIODE_CELL)]
set diodes 0
foreach name $::eco_added {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} {
                set diode [odb::dbInst_create $block $diode_master "eco_antenna_diode_[incr diodes]"]
                $diode setLocation {*}[$inst getLocation]
                $diode setPlacementStatus PLACED
                [$diode findITerm A] connect $net
                lappend ::eco_added [$diode getName]
                dict set new [$diode getName] 1
            }
        }
    }
}
puts "place: $diodes antenna diodes at new inputs that slices drive"

# Lock every other cell, so that legalization moves only the new ones
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "place: [llength $locked] cells locked"

# Legalize the new cells
detailed_placement
check_placement

# Free the locked cells again
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Report how far east the new cells reach
set widest 0
foreach name $::eco_added {
    lassign [[$block findInst $name] getLocation] x y
    set widest [expr {max($widest, $x)}]
}
puts [format "place: %d new cells legal, the easternmost at x %.1f um" [llength $::eco_added] [expr {$widest / double([$db getDbuPerMicron])}]]

write_db $::env(ECO_OUT_ODB)
set stream [open $::env(ECO_OUT_STATE) w]
foreach name {eco_added eco_removed eco_resized eco_touched} {
    puts $stream [list set ::$name [set ::$name]]
}
close $stream
