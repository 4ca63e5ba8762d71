# Clock arrivals behind the port budgets

# Read one corner of the routed level
foreach lib $::env(REFERENCE_LIBS) {
    read_liberty $lib
}
read_db $::env(REFERENCE_ODB)
read_spef $::env(REFERENCE_SPEF)

# Read the constraints with the tree built
# The budgets then count from a register pin of the routed tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(REFERENCE_SDC)
set_propagated_clock [all_clocks]

# Collect the clock edges and reference pins from the constraints as the timer holds them
set held [file rootname $::env(REFERENCE_FILE)].held.sdc
write_sdc -no_timestamp -digits 6 $held
set stream [open $held]
set constraints [read $stream]
close $stream

set edges [dict create]
set pins [dict create]
foreach line [split $constraints \n] {
    if {[regexp {^create_clock -name (\S+) -period \S+(?: -waveform \{(\S+) \S+\})?} $line -> clock rise]} {
        dict set edges $clock [expr {$rise eq "" ? 0.0 : $rise}]
    }
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set pins $clock $pin 1
    }
}

# Write the arrival of each reference pin, relative to its clock's rising edge
set corner $::env(REFERENCE_CORNER)
set stream [open $::env(REFERENCE_FILE) w]
dict for {clock found} $pins {
    if {[dict size $found] != 1} {
        error "handoff: clock $clock has [dict size $found] reference pins: [dict keys $found]"
    }
    set pin [lindex [dict keys $found] 0]
    set rise [dict get $edges $clock]
    set early [expr {[get_property [get_pins $pin] arrival_min_rise] - $rise}]
    set late [expr {[get_property [get_pins $pin] arrival_max_rise] - $rise}]
    set mean [mean_clock_arrival $clock]
    puts $stream [list $clock $corner $pin [format %.6f $early] [format %.6f $late] [format %.6f $mean]]
    puts [format "handoff: %s at %s, mean %.4f ns, %s, early %.4f ns, late %.4f ns" \
        $clock $corner $mean $pin $early $late]
}
close $stream
if {![dict size $pins]} {
    puts "handoff: no port budget counts from a reference pin"
}
