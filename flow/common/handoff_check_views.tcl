# Read back a level's abstract and timing view

set design $::env(CHECK_DESIGN)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
file mkdir $work

source [file join [file dirname [info script]] handoff_checked.tcl]

# Take the ports from the hand-off netlist
if {[catch { module_ports $::env(CHECK_NETLIST) $design } head]} {
    puts "handoff: FAIL $head"
    exit 1
}
set names [dict get $head names]
set ports [dict keys [dict get $head bits]]
puts "handoff: netlist of $design has [llength $ports] port bits"

# Allow the tied outputs to go without arcs
set allowed [tied_allowed [lindex $::env(CHECK_LIBS) end] $::env(CHECK_NETLIST) $design]

# Write a wrapper that places the block alone
set wrapper $work/${design}_wrapper.v
set stream [open $wrapper w]
puts $stream "module ${design}_wrapper ([join $names {, }]);"
foreach line [dict get $head declared] {
    puts $stream "  $line"
}
puts $stream "  $design u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $stream "endmodule"
close $stream

# Read the abstract and the timing view, and link the wrapper
checked "views" {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    read_verilog $wrapper
    link_design ${design}_wrapper
} $allowed

# Compare the pins of the abstract, the timing view and the netlist
set master [[ord::get_db] findMaster $design]
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
        continue
    }
    lappend lef_pins [$term getName]
}
set lib_pins [lmap pin [get_pins u_block/*] { string range [get_full_name $pin] [string length u_block/] end }]
foreach {kind pins} [list abstract $lef_pins "timing view" $lib_pins] {
    set missing [lmap port $ports { expr {$port in $pins ? [continue] : $port} }]
    set extra [lmap pin $pins { expr {$pin in $ports ? [continue] : $pin} }]
    if {[llength $missing] || [llength $extra]} {
        puts "handoff: FAIL the $kind lacks [llength $missing] ports ([lrange $missing 0 4]) and has [llength $extra] others ([lrange $extra 0 4])"
        exit 1
    }
    puts "handoff: the $kind has every port of the netlist and no other"
}
puts "handoff: supply pins of the abstract: [join $supplies {, }]"

# Count the abstract's antenna data
set stream [open [lindex $::env(CHECK_LEFS) end]]
set abstract [read $stream]
close $stream
set pin_count [regexp -all {\n  PIN } $abstract]
set gate_count [regexp -all {ANTENNAGATEAREA} $abstract]
set diffusion_count [regexp -all {ANTENNADIFFAREA} $abstract]
puts "handoff: abstract has $pin_count pins, gate area on $gate_count, diffusion area in $diffusion_count lines"

# Time the block through its view with the hand-off constraints
checked "constraints $::env(CHECK_SDC)" {
    read_sdc $::env(CHECK_SDC)
}
proc worst {delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} { return "none" }
    set end [lindex $ends 0]
    format "%.4f ns (%s to %s)" [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}
foreach delay {max min} check {setup hold} {
    puts "handoff: $corner $check from inputs [worst $delay -from [all_inputs -no_clocks]]"
    puts "handoff: $corner $check to outputs [worst $delay -to [all_outputs]]"
}

# Report a few port paths in full
foreach {delay through} $::env(CHECK_PATHS) {
    report_checks -path_delay $delay -through [get_ports $through] -format full_clock -digits 4
}
