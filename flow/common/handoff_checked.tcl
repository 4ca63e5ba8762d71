# Read-back helpers

# Run a step and fail on any error or warning, but for those allowed
# A warning is allowed when its line holds both texts of one pair in allowed.
proc checked {name script {allowed {}}} {
    utl::teeStringBegin
    set failed [catch { uplevel 1 $script } message]
    set log [utl::teeStringEnd]
    if {$failed} {
        puts "handoff: FAIL $name: $message"
        exit 1
    }
    set problems {}
    foreach line [regexp -all -inline -line {^.*\[(?:WARNING|ERROR)[^\]]*\].*$} $log] {
        set known 0
        foreach pair $allowed {
            lassign $pair first second
            if {[string first $first $line] >= 0 && [string first $second $line] >= 0} { set known 1 }
        }
        if {!$known} { lappend problems $line }
    }
    if {[llength $problems]} {
        puts "handoff: FAIL $name: [llength $problems] warnings or errors"
        exit 1
    }
    puts "handoff: $name clean"
}

# Read a module's head from a netlist: the port names in order, their declarations and bits
proc module_ports {netlist_file module} {
    set stream [open $netlist_file]
    set netlist [read $stream]
    close $stream
    set start [string first "module $module (" $netlist]
    if {$start < 0} { error "no module $module in $netlist_file" }
    set head_end [string first ");" $netlist $start]
    set body [string range $netlist $head_end [string first endmodule $netlist $start]]
    set names [string range $netlist [expr {$start + [string length "module $module ("]}] [expr {$head_end - 1}]]
    set names [lmap name [split $names ,] { string trim $name }]
    set declared {}
    set bits {}
    set pattern {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([^\s;]+)\s*;$}
    foreach {line direction range name} [regexp -all -inline -line $pattern $body] {
        set range [string trim $range]
        lappend declared [join [concat $direction $range $name] " "]\;
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set bits "$name\[$bit\]" $direction
            }
        } else {
            dict set bits $name $direction
        }
    }
    if {[llength $declared] != [llength $names]} {
        error "[llength $names] ports in the head of $module, [llength $declared] declared"
    }
    return [dict create names $names declared $declared bits $bits body $body]
}

# List the outputs of a module that a tie cell drives straight
proc tied_outputs {netlist_file module} {
    set head [module_ports $netlist_file $module]
    set tied {}
    set pattern {sg13g2_tie(?:lo|hi) \S+ \(\.L_(?:LO|HI)\(([^\s()]+)\)\);}
    foreach {match net} [regexp -all -inline $pattern [dict get $head body]] {
        if {[dict exists $head bits $net] && [dict get $head bits $net] eq "output"} { lappend tied $net }
    }
    return $tied
}

# Allow a model's Liberty to leave its tied outputs without arcs
proc tied_allowed {lib_file netlist_file module} {
    set tied [tied_outputs $netlist_file $module]
    puts "handoff: outputs of $module tied to a constant: [join $tied {, }]"
    return [lmap port $tied { list [file tail $lib_file] " $port " }]
}
