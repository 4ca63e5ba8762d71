# Stand-alone hand-off constraints

lassign $argv source_sdc reference_file out_sdc
set no_driver 0
set sources [list $source_sdc]
set options [lrange $argv 3 end]
while {[llength $options]} {
    set options [lassign $options option]
    switch -- $option {
        -no_driver { set no_driver 1 }
        -also { set options [lassign $options more]; lappend sources $more }
        default { error "handoff: unknown option $option" }
    }
}
set project [pwd]

# Read the clock arrivals of one corner
set arrivals [dict create]
set stream [open $reference_file]
foreach line [split [read $stream] \n] {
    if {[string trim $line] eq ""} continue
    lassign $line clock corner pin early late mean
    dict set arrivals $clock [dict create pin $pin early $early late $late mean $mean]
}
close $stream
if {![info exists corner]} { error "handoff: $reference_file holds no clock arrival" }

# Split the source into paragraphs of comments and whole commands
proc paragraphs {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set result {}
    set items {}
    set pending ""
    foreach line [split $text \n] {
        if {$pending eq "" && [string trim $line] eq ""} {
            if {[llength $items]} { lappend result $items }
            set items {}
            continue
        }
        if {$pending eq "" && [string match #* [string trimleft $line]]} {
            lappend items [list comment $line]
            continue
        }
        append pending $line \n
        if {[info complete $pending]} {
            lappend items [list command $pending]
            set pending ""
        }
    }
    if {$pending ne ""} { error "handoff: incomplete command at the end of $file" }
    if {[llength $items]} { lappend result $items }
    return $result
}

# Record what the constraints do in an interpreter of their own
# Object queries become tokens that keep their patterns, and every other command that the
# interpreter lacks is a constraint, recorded with its arguments as evaluated.
set recorded {}
proc record {args} {
    lappend ::recorded $args
    return [list @unresolved [lindex $args 0]]
}
proc query {command args} {
    if {[llength $args] == 1 && ![string match -* [lindex $args 0]]} {
        return [lmap pattern [lindex $args 0] { list @$command $pattern }]
    }
    return [list [list @raw [concat $command $args]]]
}
proc skip_source {file} {
    if {![string match $::project/* [file normalize $file]]} { return }
    interp eval recorder [list real_source [file normalize $file]]
}
interp create recorder
recorder eval { rename unknown {}; rename source real_source }
recorder alias unknown record
recorder alias source skip_source
foreach command {get_ports get_pins get_clocks get_cells get_nets get_lib_cells} {
    recorder alias $command query $command
}
foreach command {all_inputs all_outputs all_clocks all_registers} {
    recorder alias $command query $command
}
# The helper's budget reference becomes a marker that is resolved below.
recorder eval {
    proc at_mean_arrival {clock} { return [list -clock $clock -reference_mean $clock] }
    proc mean_clock_arrival {args} { error "handoff: mean_clock_arrival has no stand-alone form" }
}

# Flatten nested lists of tokens
proc objects {word} {
    if {[catch {llength $word} length] || $length == 0} { return {} }
    if {$length == 1} {
        set inner [lindex $word 0]
        if {$inner eq $word} { return {} }
        return [objects $inner]
    }
    if {$length == 2 && [regexp {^@\w+$} [lindex $word 0]]} { return [list $word] }
    set found {}
    foreach element $word {
        set inner [objects $element]
        if {![llength $inner]} { return {} }
        lappend found {*}$inner
    }
    return $found
}

# Write one argument: object lists as queries, other words quoted
proc word {value} {
    set found [objects $value]
    if {![llength $found]} {
        if {[string match *@unresolved* $value]} {
            error "handoff: a constraint uses the result of another: $value"
        }
        return [list $value]
    }
    set kinds [lsort -unique [lmap token $found { lindex $token 0 }]]
    if {[llength $kinds] != 1} { error "handoff: mixed object list: $value" }
    if {$kinds eq "@raw"} {
        if {[llength $found] != 1} { error "handoff: more than one query in one list: $value" }
        return "\[[lindex $found 0 1]\]"
    }
    set patterns [lmap token $found { lindex $token 1 }]
    set query [string range $kinds 1 end]
    if {[regexp {[\s{}\\"]} [join $patterns ""]]} { return "\[$query [list $patterns]\]" }
    if {[llength $patterns] == 1 && ![regexp {[\[\]$;]} $patterns]} { return "\[$query $patterns\]" }
    return "\[$query {[join $patterns]}\]"
}

# Round a time away from the optimistic side
proc bound {value direction} {
    set scaled [expr {$value * 10000.0}]
    set scaled [expr {$direction eq "up" ? ceil($scaled - 1e-6) : floor($scaled + 1e-6)}]
    return [format %.4f [expr {$scaled / 10000.0}]]
}

# Resolve a port budget that counts from the mean clock arrival
# Setup checks take the late arrival at the reference pin and hold checks the early one, on
# inputs and outputs alike, as the sign-off timer does. Each figure is rounded to the
# pessimistic side.
proc resolve {command arguments} {
    set at [lsearch -exact $arguments -reference_mean]
    if {$at < 0} { return [list [concat $command $arguments]] }
    set clock [lindex $arguments $at+1]
    set arguments [lreplace $arguments $at $at+1]
    set value_at -1
    set sides {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        if {$argument in {-clock -reference_pin}} { incr index; continue }
        if {$argument in {-max -min}} { lappend sides [string range $argument 1 end]; continue }
        if {[string is double -strict $argument]} {
            if {$value_at >= 0} { error "handoff: two delays in $command $arguments" }
            set value_at $index
        }
    }
    if {$value_at < 0} { error "handoff: no delay in $command $arguments" }
    set value [lindex $arguments $value_at]
    set plain [lsearch -all -inline -not -regexp $arguments {^-(max|min)$}]
    set value_at [lsearch -exact $plain $value]
    if {![llength $sides]} { set sides {max min} }
    set result {}
    foreach side $sides {
        if {![dict exists $::arrivals $clock]} { error "handoff: no reference arrival of $clock" }
        set early [dict get $::arrivals $clock early]
        set late [dict get $::arrivals $clock late]
        switch -- $command/$side {
            set_input_delay/max  { set delay [bound [expr {$value + $late}] up] }
            set_input_delay/min  { set delay [bound [expr {$value + $early}] down] }
            set_output_delay/max { set delay [bound [expr {$value - $late}] up] }
            set_output_delay/min { set delay [bound [expr {$value - $early}] down] }
            default { error "handoff: $command cannot count from the mean clock arrival" }
        }
        lappend result [concat [list $command] [lreplace $plain $value_at $value_at -$side $delay]]
    }
    return $result
}

# Evaluate the sources paragraph by paragraph, in order
# The title is that of the first source.
set body {}
set title ""
foreach paragraph [concat {*}[lmap sdc $sources { paragraphs $sdc }]] {
    set lines {}
    set count 0
    foreach item $paragraph {
        lassign $item kind text
        if {$kind eq "comment"} {
            lappend lines $text
            continue
        }
        set recorded {}
        if {[catch { recorder eval $text } message]} {
            error "handoff: [join $sources {, }]: $message\n    in: [string trim $text]"
        }
        foreach call $recorded {
            set command [lindex $call 0]
            if {$no_driver && $command eq "set_driving_cell"} continue
            foreach resolved [resolve $command [lrange $call 1 end]] {
                set words [lmap argument [lrange $resolved 1 end] { word $argument }]
                lappend lines [join [concat [list [lindex $resolved 0]] $words]]
                incr count
            }
        }
    }
    if {$title eq "" && [llength $lines] && $count == 0 && [llength $body] == 0} {
        set title [string trimleft [lindex $lines 0] "# "]
        continue
    }
    if {$count} { lappend body [join $lines \n] }
}

# Check that nothing outside the file remains
set text [join $body \n\n]
foreach line [split $text \n] {
    if {[string match #* $line]} continue
    if {[regexp {^(source|set|if|for|foreach|proc)\s|at_mean_arrival|-reference_mean|@(raw|unresolved|get_|all_)} $line]} {
        error "handoff: not a plain constraint: $line"
    }
}

# Write the header with the references
set relative [join [lmap sdc $sources { string map [list $project/ {}] [file normalize $sdc] }] ", "]
set header [list "# $title, hand-off constraints for the $corner corner" \
    "# Generated by flow/common/handoff_sdc.tcl from $relative" \
    "# and the clock arrivals of the routed database. Do not edit. The comments below are" \
    "# those of the source."]
if {$no_driver} {
    lappend header "# The port drivers are left out, for writing timing views."
}
lappend header "#" \
    "# Port budgets count from the mean clock arrival at the registers. Each one is resolved" \
    "# against the arrival at the register pin closest to that mean, at the $corner corner (ns):" "#"
lappend header [format "#   %-8s %8s %8s %8s  %s" clock mean early late "register pin"]
dict for {clock reference} $arrivals {
    lappend header [format "#   %-8s %8.4f %8.4f %8.4f  %s" $clock [dict get $reference mean] \
        [dict get $reference early] [dict get $reference late] [dict get $reference pin]]
}
lappend header "#" \
    "# Each -max delay counts from the late arrival and each -min delay from the early one." \
    "# These budgets hold at the $corner corner only, because the tree's arrivals differ by corner."

# Propagate the routed tree's clocks
set tree "# Clock tree\n# The budgets include the arrivals of the routed tree, so its clocks are propagated.\nset_propagated_clock \[all_clocks\]"

set stream [open $out_sdc w]
puts $stream [join $header \n]
puts $stream ""
puts $stream $text
puts $stream ""
puts $stream $tree
close $stream
puts "handoff: wrote $out_sdc"
