# Synthesis of one level with gatesyn

set top [lindex $argv 0]
set out_dir [lindex $argv 1]
set sdc [lindex $argv 2]
set boxes {}
set sources {}
set rest [lrange $argv 3 end]
for {set i 0} {$i < [llength $rest]} {incr i} {
    set word [lindex $rest $i]
    if {$word eq "-blackbox"} {
        incr i
        lappend boxes [lindex $rest $i]
    } else {
        lappend sources $word
    }
}
file mkdir $out_dir
puts "synth: $top from [llength $sources] sources, boxes {$boxes}"

# Pin the thread count
set_thread_count 8

# Read the slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# Read the technology for wire estimates
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Bar the cells that the platform bars
# The clock_gate wrapper instantiates sg13g2_slgcp_1, and instantiated cells stay all the same.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Keep registers as written
# Scan, equivalence and the register-level checks of sign-off pair every register by name, so no
# register may be joined, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set read_options [list -top $top]
foreach box $boxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc

# Time ports against the registers' clock
# Port budgets count from the mean clock arrival at the registers, so the clocks arrive at once here
# and no tree depth is taken from the port budgets.
set_clock_latency 0 [all_clocks]

# Build the netlist
synthesize -effort high -stages $out_dir/stages
puts "synth: writing $out_dir/$top.v"
write_netlist $out_dir/$top.v

# Report results and the latest paths
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 5 -digits 3 > $out_dir/paths.rpt
report_cell_usage > $out_dir/cells.rpt

# Report the paths into and out of the SRAMs
set macros [get_cells -filter "is_macro == 1"]
if {[llength $macros]} {
    report_checks -from $macros -path_count 3 -group_path_count 3 -digits 3 > $out_dir/macros.rpt
    report_checks -to $macros -path_count 3 -group_path_count 3 -digits 3 >> $out_dir/macros.rpt
}
report_design_area > $out_dir/area.rpt

# Count cells with and without buffers
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 registers 0 clock_gates 0 macros 0 blocks 0]
set areas [dict create cells 0.0 buffers 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} {
        dict incr counts blocks
        continue
    }
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[get_property $cell is_macro] || [string match RM_* $master]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
        dict set areas buffers [expr {[dict get $areas buffers] + $area}]
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } elseif {[string match sg13g2_*lgcp* $master]} {
        dict incr counts clock_gates
    } elseif {[string match sg13g2_*df* $master] || [string match {sg13g2_dl[lh]*} $master]} {
        dict incr counts registers
    }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set summary [open $out_dir/counts.rpt w]
puts $summary "level $top"
dict for {name value} $counts {
    puts $summary [format "%-26s %10d" $name $value]
}
puts $summary [format "%-26s %10d" cells_without_buffers_ties $logic]
puts $summary [format "%-26s %10.1f" area_um2 [dict get $areas cells]]
puts $summary [format "%-26s %10.1f" area_buffers_um2 [dict get $areas buffers]]
puts $summary [format "%-26s %10.1f" area_macros_um2 [dict get $areas macros]]
puts $summary [format "%-26s %10.1f" area_standard_cells_um2 [expr {[dict get $areas cells] - [dict get $areas macros]}]]
puts $summary [format "%-26s %10.3f" worst_setup_slack_ns [worst_slack -max]]
puts $summary [format "%-26s %10.3f" total_negative_slack_ns [total_negative_slack -max]]
close $summary
puts "synth: [dict get $counts cells] cells, $logic without buffers and ties"
