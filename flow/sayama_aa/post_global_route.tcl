# Top steps after global routing

source $::env(FLOW_DIR)/sayama_aa/clock_branches.tcl
set block [ord::get_db_block]

# Find the root's load that leads to each branch
# A branch starts with its pads, if any, and then its first trunk stage.
proc ::trunk_branch_of {iterm} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set name [[$iterm getInst] getName]
        if {[regexp {^clk_trunk_(.+)_1$} $name -> branch]} {
            return $branch
        }
        set next "NULL"
        foreach load [[[[$iterm getInst] findITerm X] getNet] getITerms] {
            if {[$load isInputSignal]} {
                set next $load
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set iterm $next
    }
    error "clock trunk: no branch behind [[$iterm getInst] getName]"
}
set entries {}
foreach iterm [[$block findNet clk_trunk_net_root] getITerms] {
    if {[$iterm isInputSignal]} {
        dict set entries [::trunk_branch_of $iterm] \
            [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
}
dict set entries register_port [get_pins [lmap iterm [[[$block findBTerm axi_clk] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
}]]

# Balance the branches again on the global routes
# The placement estimate prices the trunk's long wires apart from their routes, so the early
# branches take more pads ahead of their first stage. Only the nets that change are routed again.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set before {}
dict for {name entry} $entries {
    dict set before $name [::branch_arrival $name]
}
set trunk_nets [get_nets {clk_trunk_net_* clk_pad_net_*}]
unset_dont_touch $trunk_nets
global_route -start_incremental
set ::balance_estimate -global_routing
set count $::balance_pads
::pad_groups $entries ::branch_arrival [tcl::mathfunc::max {*}[dict values $before]] clk_route_pad
set_dont_touch [get_nets {clk_trunk_net_* clk_pad_net_* clk_route_pad_net_*}]

# Repair hold again, since the clocks moved
estimate_parasitics -global_routing
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set stream [open $::env(REPORTS_DIR)/5_1_clock_balance.rpt w]
puts $stream [format "%d pads on the global routes" [expr {$::balance_pads - $count}]]
puts $stream [format "%-16s %10s %10s" branch before after]
dict for {name arrival} $before {
    puts $stream [format "%-16s %10.3f %10.3f" $name $arrival [::branch_arrival $name]]
}
close $stream
puts "clock balance: [expr {$::balance_pads - $count}] pads on the global routes"

# Write the stage summary and the branches' arrivals
set ::stage_report_name 5_1_grt
set ::stage_report_parasitics global_routing
source $::env(FLOW_DIR)/sayama_aa/stage_report.tcl
::report_branches $::env(REPORTS_DIR)/5_1_clock_trunk.rpt
