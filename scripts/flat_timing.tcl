# Flat timing of the top with its four slices

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat timing: ERROR $name is not set"
        exit 1
    }
    return $::env($name)
}
proc need_file {path} {
    if {![file readable $path]} {
        puts "flat timing: ERROR missing $path"
        exit 1
    }
    return $path
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach sram $srams {
    lappend lefs $kit/sg13g2_sram/lef/$sram.lef
}
set corner_libs [dict create \
    slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}[lmap sram $srams {
        string cat $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib}]] \
    fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib {*}[lmap sram $srams {
        string cat $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib}]]]

# Estimate parasitics of one placed level
# The placed DEF gives a netlist and a SPEF of estimated wires, which then stand in for the
# extracted ones.
if {[need FLAT_STEP] eq "estimate"} {
    set level [need FLAT_LEVEL]
    set def [need_file [need FLAT_DEF]]
    set out [need FLAT_OUT]
    foreach lef [concat $lefs [expr {[info exists ::env(FLAT_BLOCK_LEF)] ? $::env(FLAT_BLOCK_LEF) : {}}]] {
        read_lef [need_file $lef]
    }
    foreach lib [dict get $corner_libs slow] {
        read_liberty [need_file $lib]
    }
    read_def $def
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $out/$level.spef
    write_verilog $out/$level.v
    if {![file exists $out/$level.spef] || ![file exists $out/$level.v]} {
        puts "flat timing: ERROR no estimate written for $level"
        exit 1
    }
    puts "flat timing: estimated $level from $def"
    exit 0
}

# Read both levels, linked flat
set mode [need FLAT_MODE]
set sdc_files [lmap sdc [need FLAT_SDC] { need_file $sdc }]
set slice_netlist [need_file [need FLAT_SLICE_NETLIST]]
set top_netlist [need_file [need FLAT_TOP_NETLIST]]
define_corners slow fast
foreach lef $lefs {
    read_lef [need_file $lef]
}
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner $corner [need_file $lib]
    }
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design -hier sayama_aa
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
    if {[llength [get_cells $slice/*]] == 0} {
        puts "flat timing: ERROR $slice holds no cells after linking"
        exit 1
    }
}
puts "flat timing: [llength [get_cells -hierarchical *]] cells linked from $top_netlist and $slice_netlist"

# Read the parasitics of every instance and corner
foreach corner {slow fast} {
    set top_spef [need_file [need FLAT_TOP_SPEF_[string toupper $corner]]]
    set slice_spef [need_file [need FLAT_SLICE_SPEF_[string toupper $corner]]]
    foreach slice $slices {
        read_spef -corner $corner -path $slice $slice_spef
    }
    read_spef -corner $corner $top_spef
}

# Constrain the mode
# The top's constraints name only ports, so they hold for the flat design as written.
if {[info exists ::env(FLAT_CLOCK_TREE)] && $::env(FLAT_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
foreach sdc $sdc_files {
    read_sdc $sdc
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Collect the bus segments
# Each row is a name, a kind and the start and end points given to the timer. Bus rows must have
# paths in the functional mode and scan rows in the shift mode; the other mode may have none.
set segments {}
lappend segments [list "fragment west strip > u_slice0" bus \
    [get_cells u_frag_ingress.*] [get_cells u_slice0/fragment_station.*]]
for {set k 0} {$k < 3} {incr k} {
    set here u_slice$k
    set next u_slice[expr {$k + 1}]
    lappend segments [list "fragment $here > $next" bus \
        [get_cells $here/fragment_station.*] [get_cells $next/fragment_station.*]]
}
for {set k 0} {$k < 3} {incr k} {
    set here u_slice$k
    set next u_slice[expr {$k + 1}]
    lappend segments [list "pixel $here > $next" bus \
        [get_cells $here/pixel_station.*] [get_cells $next/pixel_station.*]]
    lappend segments [list "pixel ready $next > $here" bus \
        [get_cells $next/pixel_station.*] [get_cells $here/pixel_station.*]]
}
lappend segments [list "pixel u_slice3 > east strip" bus \
    [get_cells u_slice3/pixel_station.*] [get_cells u_pix_egress.*]]
lappend segments [list "pixel ready east strip > u_slice3" bus \
    [get_cells u_pix_egress.*] [get_cells u_slice3/pixel_station.*]]
foreach slice [lreverse $slices] {
    lappend segments [list "return lane $slice > frag_credit" bus \
        [get_cells $slice/lanes.own_lane*] [get_cells u_return_egress.*]]
}
foreach slice $slices {
    set captures [get_cells "$slice/pool_word0.capture.* $slice/pool_word1.capture.* $slice/heads.capture.*"]
    lappend segments [list "SRAM read $slice" bus \
        [get_cells "$slice/pool_word0.memory $slice/pool_word1.memory $slice/heads.memory"] $captures]
    lappend segments [list "list hop $slice" bus \
        $captures [get_pins "$slice/pool_word0.memory/A_ADDR* $slice/pool_word1.memory/A_ADDR*"]]
}
set k 0
foreach slice $slices {
    set bits [lmap j {0 1 2 3} {string cat "scan_in\[" [expr {4 * $k + $j}] "\]"}]
    lappend segments [list "scan in > $slice" scan [get_ports $bits] [get_cells $slice/*]]
    set bits [lmap j {0 1 2 3} {string cat "scan_out\[" [expr {4 * $k + $j}] "\]"}]
    lappend segments [list "scan out $slice >" scan [get_cells $slice/*] [get_ports $bits]]
    incr k
}

# Add the output ports named in FLAT_OUTPUTS
# Each row takes every register that reaches the port and must have paths in both modes.
if {[info exists ::env(FLAT_OUTPUTS)]} {
    foreach port $::env(FLAT_OUTPUTS) {
        lappend segments [list "output $port" port [all_registers] [get_ports -quiet $port]]
    }
}

# Find the worst slack of each segment, corner and check
proc worst_slack {from to corner delay} {
    set paths [find_timing_paths -from $from -to $to -corner $corner -path_delay $delay \
                   -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return ""
    }
    return [[lindex $paths 0] slack]
}
set unit [sta::unit_scale time]
set table [open [need FLAT_REPORT] w]
set header [format "%-36s %10s %10s %10s %10s" "segment ($mode)" "slow setup" "slow hold" "fast setup" "fast hold"]
puts $header
puts $table $header
set missing 0
set failing 0
foreach segment $segments {
    lassign $segment name kind from to
    set required [expr {($kind eq "bus" && $mode eq "func") || ($kind eq "scan" && $mode eq "shift") || $kind eq "port"}]
    set row [format "%-36s" $name]
    if {[llength $from] == 0 || [llength $to] == 0} {
        append row "  no start or end points"
        incr missing
    } else {
        foreach corner {slow fast} {
            foreach delay {max min} {
                set slack [worst_slack $from $to $corner $delay]
                if {$slack eq "" || abs($slack) > 1e29} {
                    append row [format " %10s" [expr {$required ? "no path" : "-"}]]
                    incr missing $required
                } else {
                    set slack [expr {$slack / $unit}]
                    append row [format " %10.3f" $slack]
                    if {$slack < 0} {
                        incr failing
                    }
                }
            }
        }
    }
    puts $row
    puts $table $row
}
close $table

# Judge the table
if {$missing > 0} {
    puts "flat timing: FAIL $mode, $missing entries without a timed path"
    exit 1
}
if {$failing > 0} {
    puts "flat timing: FAIL $mode, $failing negative slacks"
    exit 1
}
puts "flat timing: segments met in $mode"
exit 0
