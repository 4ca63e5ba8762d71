# Port arcs of one level, mode and corner

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "views: ERROR $name is not set"
        exit 1
    }
    return $::env($name)
}
proc need_file {path} {
    if {![file readable $path]} {
        puts "views: ERROR missing $path"
        exit 1
    }
    return $path
}
proc given {name} {
    return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}
source [file join [file dirname [info script]] handoff_checked.tcl]

set design [need ARCS_DESIGN]
set started [clock milliseconds]
proc seconds {} {
    return [expr {([clock milliseconds] - $::started) / 1000}]
}

# Read this corner's libraries alone
foreach lib [need ARCS_LIBS] {
    read_liberty [need_file $lib]
}

# Link the timing view in a wrapper, or the netlists with their parasitics
# The wrapper takes its ports from the level's netlist, so both sides name the same ports.
set netlists [lmap netlist [need ARCS_NETLISTS] { need_file $netlist }]
if {[given ARCS_VIEW]} {
    set head [module_ports [lindex $netlists end] $design]
    set names [dict get $head names]
    set wrapper [file rootname [need ARCS_OUT]]_wrapper.v
    set stream [open $wrapper w]
    puts $stream "module ${design}_wrapper ([join $names {, }]);"
    foreach line [dict get $head declared] {
        puts $stream "  $line"
    }
    puts $stream "  $design u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_liberty [need_file $::env(ARCS_VIEW)]
    read_verilog $wrapper
    link_design ${design}_wrapper
    puts "views: $design timed through [file tail $::env(ARCS_VIEW)]"
} else {
    foreach netlist $netlists {
        read_verilog $netlist
    }
    if {[llength $netlists] > 1} {
        link_design -hier $design
    } else {
        link_design $design
    }
    foreach {path spef} [need ARCS_SPEF] {
        if {$path eq "-"} {
            read_spef [need_file $spef]
        } else {
            read_spef -path $path [need_file $spef]
        }
    }
    puts "views: $design timed from [llength [get_cells -hierarchical *]] cells and their parasitics, [seconds] s"
}

# Read the hand-off constraints and record their port drivers
# The drivers are put on by port later, so that the inputs and clocks can be timed behind
# others first and the constraints' own put back.
set drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    lappend ::drivers $args
}
set ::clock_tree_built 1
read_sdc [need_file [need ARCS_SDC]]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Sort the ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
set outputs [all_outputs]
set clocks [lmap clock [all_clocks] { get_name $clock }]
puts "views: [llength $inputs] data inputs, [llength $outputs] outputs, clocks [join $clocks {, }]"

# Put the drivers on: $ports all, or clocks for the clock ports alone
proc drive {ports} {
    foreach arguments $::drivers {
        set objects [lindex $arguments end]
        if {$ports eq "clocks"} {
            set objects [lmap port $objects {
                expr {[get_full_name $port] in $::clock_ports ? $port : [continue]}
            }]
        }
        if {[llength $objects]} {
            set_driving_cell {*}[lrange $arguments 0 end-1] $objects
        }
    }
}

proc is_port {pin} {
    return [get_property $pin is_port]
}
proc slack_of {end} {
    set slack [get_property $end slack]
    if {abs($slack) > 1e6} { return none }
    return [format %.5f $slack]
}

set table [open [need ARCS_OUT] w]
set count 0
set timed 0
proc record {kind port related check edge slack far} {
    puts $::table [join [list $kind $port $related $check $edge $slack $far]]
    incr ::count
    if {$slack ne "none" && [lsearch -exact {in out through} $kind] >= 0} { incr ::timed }
}

# Time inputs to the registers of each clock, and through to the outputs
# A path that ends at an output is a path through the block and is kept apart. The suffix
# names the driver condition of the records.
proc time_inputs {ports suffix} {
    foreach port $ports {
        set name [get_full_name $port]
        foreach clock $::clocks {
            foreach delay {max min} check {setup hold} {
                foreach edge {rise fall} {
                    set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $delay \
                                  -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
                    set found none
                    set far -
                    foreach end $ends {
                        set endpoint [get_property $end endpoint]
                        if {[is_port $endpoint]} continue
                        set found [slack_of $end]
                        set far [get_full_name $endpoint]
                        break
                    }
                    record in$suffix $name $clock $check $edge $found $far
                }
            }
        }
        foreach delay {max min} check {setup hold} {
            foreach edge {rise fall} {
                set ends [find_timing_paths -from $port -${edge}_to $::outputs -path_delay $delay \
                              -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
                set seen {}
                foreach end $ends {
                    set endpoint [get_full_name [get_property $end endpoint]]
                    if {$endpoint in $seen} continue
                    lappend seen $endpoint
                    record through$suffix $endpoint $name $check $edge [slack_of $end] $name
                }
            }
        }
    }
}

# Time each output from the registers of each clock
# The paths to a port are sorted by slack, so the first one of each launching clock is its worst.
# Paths that start at an input port are taken with the inputs. A search from a clock would
# search the whole design for each port.
proc time_outputs {suffix} {
    foreach port $::outputs {
        set name [get_full_name $port]
        foreach delay {max min} check {setup hold} {
            foreach edge {rise fall} {
                set ends [find_timing_paths -${edge}_to $port -path_delay $delay \
                              -group_path_count 50 -endpoint_path_count 50 -sort_by_slack]
                set found [dict create]
                foreach end $ends {
                    set startpoint [get_property $end startpoint]
                    set clock [get_property $end startpoint_clock]
                    if {[is_port $startpoint] || $clock eq "" || [dict exists $found [get_name $clock]]} continue
                    dict set found [get_name $clock] [list [slack_of $end] [get_full_name $startpoint]]
                }
                foreach clock $::clocks {
                    lassign [expr {[dict exists $found $clock] ? [dict get $found $clock] : {none -}}] slack far
                    record out$suffix $name $clock $check $edge $slack $far
                }
            }
        }
    }
}

# Record the slews at some ports: at the view's pins, or at the ports of a netlist
proc record_slews {ports suffix} {
    foreach port $ports {
        set name [get_full_name $port]
        set pin [expr {[given ARCS_VIEW] ? [get_pins u_block/$name] : $port}]
        foreach edge {rise fall} {
            record slew$suffix $name - max $edge [format %.5f [get_property $pin slew_max_$edge]] -
        }
    }
}
set clock_port_objects [lmap name $clock_ports { get_ports $name }]

# Time the inputs behind each of the other data drivers
# The clock ports keep their own driver, so the clock's slew stays that of the constraints.
drive clocks
set index 0
foreach cell [expr {[given ARCS_DRIVERS] ? $::env(ARCS_DRIVERS) : {}}] {
    set_driving_cell -lib_cell $cell -pin X $inputs
    time_inputs $inputs @d$index
    record_slews $inputs @d$index
    incr index
}
puts "views: timed the inputs behind $index other drivers, [seconds] s"

# Time every port arc behind each of the other clock drivers
drive all
set index 0
foreach cell [expr {[given ARCS_CLOCK_DRIVERS] ? $::env(ARCS_CLOCK_DRIVERS) : {}}] {
    set_driving_cell -lib_cell $cell -pin X $clock_port_objects
    time_inputs $inputs @c$index
    time_outputs @c$index
    record_slews $clock_port_objects @c$index
    incr index
}
drive clocks
puts "views: timed the ports behind $index other clock drivers, [seconds] s"

# Time every port arc with the constraints' drivers, or others where asked
# The views are judged at the hand-off constraints' driver and load, and reported at others.
if {[given ARCS_DRIVER]} {
    lassign $::env(ARCS_DRIVER) cell pin
    set_driving_cell -lib_cell $cell -pin [expr {$pin eq "" ? "X" : $pin}] [all_inputs]
}
if {[given ARCS_LOAD]} {
    set_load $::env(ARCS_LOAD) [all_outputs]
}
time_inputs $inputs ""
time_outputs ""
record_slews [concat $inputs $clock_port_objects] ""
puts "views: timed the ports, [seconds] s"

# Report the nominal clock latency, with the tree inside a view
# The view's tree arcs are nominal delays that the timer does not derate, so the derates are
# taken off first.
foreach side {early late} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -$side $kind 1.0
    }
}
utl::teeStringBegin
report_clock_latency -include_internal_latency -digits 5
set latency [utl::teeStringEnd]
set clock ""
set edge ""
foreach line [split $latency \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $line -> early late]} {
        record tree $clock $clock min $edge [format %.5f $early] -
        record tree $clock $clock max $edge [format %.5f $late] -
    }
}
close $table
if {$timed == 0} {
    puts "views: ERROR no port arc of $design was timed"
    exit 1
}
puts "views: wrote $count arcs of $design to [file tail $::env(ARCS_OUT)], [seconds] s"
