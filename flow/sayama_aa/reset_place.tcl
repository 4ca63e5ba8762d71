# Reset synchronizer placement

set block [ord::get_db_block]

# Tell a synchronizer's first stage
# Its data comes straight from a reset port, or it is held high and reset straight from one.
proc ::reset_from_port {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::env(RESET_PORTS)} {
            return 1
        }
    }
    return 0
}

proc ::reset_first_stage {inst} {
    set data [[$inst findITerm D] getNet]
    set reset [$inst findITerm RESET_B]
    if {$data eq "NULL"} {
        return 0
    }
    if {[::reset_from_port $data]} {
        return 1
    }
    set constant 0
    foreach pin [$data getITerms] {
        if {[$pin isOutputSignal] && [string match sg13g2_tiehi [[[$pin getInst] getMaster] getName]]} {
            set constant 1
        }
    }
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
        return 0
    }
    return [expr {$constant && [::reset_from_port [$reset getNet]]}]
}

# Collect the flops whose resets a net reaches through buffers and gates
proc ::reset_loads {net} {
    set flops {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 2000} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                lappend flops $inst
                continue
            }
            if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $flops
}

# Put each strip's synchronizer among the registers that it resets
# The reset pins stand at the north-west, and the placer drew the east strip's synchronizer
# there, 4 mm from its registers. The reset crosses the die before the synchronizer, where one
# period bounds it, and the synchronizer's own output stays short.
foreach first [$block getInsts] {
    if {![string match sg13g2_sdf* [[$first getMaster] getName]] || ![::reset_first_stage $first]} {
        continue
    }
    set second "NULL"
    set first_output [[$first findITerm Q] getNet]
    if {$first_output eq "NULL"} {
        continue
    }
    foreach iterm [$first_output getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            set second [$iterm getInst]
        }
    }
    if {$second eq "NULL"} {
        continue
    }
    set loads [::reset_loads [[$second findITerm Q] getNet]]
    if {[llength $loads] == 0} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        lassign [$load getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $loads]}]
    set y [expr {$sum_y / [llength $loads]}]
    set row "NULL"
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            set row $candidate
        }
    }
    if {$row eq "NULL"} {
        puts "reset place: no row under [$second getName]'s loads, left to the placer"
        continue
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + int(($x - [$box xMin]) / $site) * $site}]
    foreach flop [list $first $second] {
        $flop setOrient [$row getOrient]
        $flop setLocation $left [$box yMin]
        $flop setPlacementStatus FIRM
        set left [expr {$left + [[$flop getMaster] getWidth]}]
    }
    puts [format "reset place: %s beside its %d registers at %.1f %.1f um" [$second getName] [llength $loads] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
