# Scan chain trace and netlist for the shift simulation

foreach name {SCAN_LEFS SCAN_LAYOUT SCAN_TOP SCAN_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "scan trace: ERROR $name is not set"
        exit 1
    }
}
set layout $::env(SCAN_LAYOUT)
set work $::env(SCAN_WORK)
set reset_ports [expr {[info exists ::env(SCAN_RESET_PORTS)] ? $::env(SCAN_RESET_PORTS) : "rst_n axi_rst_n"}]
file mkdir $work

# Read the views and the layout
foreach lef $::env(SCAN_LEFS) {
    if {![file readable $lef]} {
        puts "scan trace: ERROR no LEF $lef"
        exit 1
    }
    read_lef $lef
}
if {![file readable $layout]} {
    puts "scan trace: ERROR no layout $layout"
    exit 1
}
if {[string match *.def $layout]} {
    read_def $layout
} else {
    foreach lib [expr {[info exists ::env(SCAN_LIBS)] ? $::env(SCAN_LIBS) : {}}] {
        read_liberty $lib
    }
    read_verilog $layout
    link_design $::env(SCAN_TOP)
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $::env(SCAN_TOP)} {
    puts "scan trace: ERROR $layout holds no design $::env(SCAN_TOP)"
    exit 1
}
puts "scan trace: [$block getName], [llength [$block getInsts]] instances from $layout"

# Tell cells apart by master name
proc is_scan_flop {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_sdf* $master] && [$inst findITerm SCD] ne "NULL"}]
}
proc is_latch {inst} {
    return [string match sg13g2_dl* [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
                  || [string match sg13g2_dlygate* $master]}]
}
proc is_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}
proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Find the scan sinks behind a net
# Buffers and inverters are followed; every scan input, lockup latch, block pin or scan output
# reached is a sink, each with the count of inverters on its way.
proc scan_sinks {net} {
    set sinks {}
    set queue [list $net 0]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net inversions]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend sinks [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend sinks [list block $iterm $inversions]
                }
            } elseif {[is_scan_flop $inst] && $pin eq "SCD"} {
                lappend sinks [list flop $iterm $inversions]
            } elseif {[is_latch $inst] && $pin eq "D"} {
                lappend sinks [list latch $iterm $inversions]
            } elseif {[is_repeater $inst]} {
                set out [output_pin $inst]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet] [expr {$inversions + [is_inverter $inst]}]
                }
            }
        }
    }
    return $sinks
}

# Trace a pin back to a port through buffers and inverters
proc source_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match sg13g2_tiehi* [[$driver getMaster] getName]]} {
            return "1"
        }
        if {![is_repeater $driver]} {
            return ""
        }
        set net "NULL"
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
                set net [$pin getNet]
            }
        }
    }
    return ""
}

# Tell a synchronizer's first stage
# Its data is a reset port, or a constant high while a reset port drives its reset.
proc is_sync_first_stage {inst reset_ports} {
    set data [source_port [$inst findITerm D]]
    if {$data in $reset_ports} {
        return 1
    }
    set reset [$inst findITerm RESET_B]
    if {$data ne "1" || $reset eq "NULL"} {
        return 0
    }
    return [expr {[source_port $reset] in $reset_ports}]
}

# Follow one chain from its scan input
# Returns {status length inversions last detail}.
proc trace_chain {block index reset_ports} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        return [list broken 0 0 "" "scan_in\[$index\] has no net"]
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    set last ""
    set visited {}
    while 1 {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            set where [expr {$last eq "" ? "scan_in\[$index\]" : $last}]
            set names {}
            foreach sink $sinks {
                lassign $sink kind item
                lappend names [expr {$kind eq "port" ? $item : "[[$item getInst] getName]/[[$item getMTerm] getName]"}]
            }
            return [list broken $length $inversions $last "[llength $sinks] scan sinks after $where: [join $names {, }]"]
        }
        lassign [lindex $sinks 0] kind item steps
        incr inversions $steps
        switch $kind {
            port {
                if {$item ne "scan_out\[$index\]"} {
                    return [list broken $length $inversions $last "ends on $item"]
                }
                if {$length == 0} {
                    return [list broken 0 $inversions $last "no flop between the ports"]
                }
                set last_inst [$block findInst $last]
                if {[is_sync_first_stage $last_inst $reset_ports]} {
                    return [list sync $length $inversions $last "ends on a synchronizer's first stage"]
                }
                return [list ok $length $inversions $last ""]
            }
            block {
                set inst [$item getInst]
                set pin [[$item getMTerm] getName]
                if {![regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                    return [list broken $length $inversions $last "reaches [$inst getName]/$pin"]
                }
                set out [$inst findITerm "scan_out\[$bit\]"]
                if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                    return [list broken $length $inversions $last "[$inst getName]/scan_out\[$bit\] has no net"]
                }
                set back [scan_sinks [$out getNet]]
                if {[llength $back] != 1 || [lindex $back 0 0] ne "port" || [lindex $back 0 1] ne "scan_out\[$index\]"} {
                    return [list broken $length $inversions $last "[$inst getName]/scan_out\[$bit\] does not reach scan_out\[$index\] alone"]
                }
                incr inversions [lindex $back 0 2]
                return [list through $length $inversions $last "[$inst getName]/scan_in\[$bit\]"]
            }
            default {
                set inst [$item getInst]
                if {[dict exists $visited [$inst getName]]} {
                    return [list broken $length $inversions $last "loops at [$inst getName]"]
                }
                dict set visited [$inst getName] 1
                if {$kind eq "flop"} {
                    incr length
                    set last [$inst getName]
                }
                set net [[$inst findITerm Q] getNet]
                if {$net eq "NULL"} {
                    return [list broken $length $inversions [$inst getName] "[$inst getName]/Q has no net"]
                }
            }
        }
    }
}

# Trace every chain of the scan_in port
set indices {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend indices $index
    }
}
set indices [lsort -integer $indices]
if {[llength $indices] == 0} {
    puts "scan trace: ERROR no scan_in port"
    exit 1
}
set chains [open $work/chains.txt w]
set failures 0
foreach index $indices {
    lassign [trace_chain $block $index $reset_ports] status length inversions last detail
    puts $chains "$index $status $length [expr {$inversions % 2}] [expr {$last eq {} ? {-} : $last}] $detail"
    puts [format "scan trace: chain %2d %-8s length %5d  %s" $index $status $length $detail]
    if {$status ni {ok through}} {
        incr failures
    }
}
close $chains

# Write the netlist and stubs of the blocks it instantiates
write_verilog $work/netlist.v
set stubs [open $work/stubs.v w]
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
    }
}
dict for {name master} $masters {
    set buses {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        set bit -1
        regexp {^(.*)\[(\d+)\]$} $pin -> pin bit
        set direction [string tolower [$mterm getIoType]]
        if {![dict exists $buses $pin]} {
            dict set buses $pin [list $direction $bit $bit]
        }
        lassign [dict get $buses $pin] direction high low
        dict set buses $pin [list $direction [expr {max($high, $bit)}] [expr {min($low, $bit)}]]
    }
    puts $stubs "module $name ([join [dict keys $buses] {, }]);"
    dict for {pin shape} $buses {
        lassign $shape direction high low
        set range [expr {$high >= 0 ? " \[$high:$low\]" : ""}]
        puts $stubs "  $direction$range $pin;"
    }
    puts $stubs "endmodule\n"
}
close $stubs
puts "scan trace: netlist and [dict size $masters] block stubs in $work"

if {$failures > 0} {
    puts "scan trace: FAIL, $failures of [llength $indices] chains broken or misplaced"
    exit 1
}
puts "scan trace: [llength $indices] chains traced"
exit 0
