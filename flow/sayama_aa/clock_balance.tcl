# Core clock trunk balance

source $::env(FLOW_DIR)/sayama_aa/clock_branches.tcl
set ::balance_estimate -placement

# Time the tree on estimated wires
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Even out the registers within each strip
# The tree builder balances the taps' own trees and those behind the clock gates apart, so the
# registers on a tap's tree, ungated, see the clock one gate and one tree earlier. Leaf nets that
# end earlier than the strip's mean by more than CLOCK_LEAF_WINDOW are padded up to it.
dict for {strip pins} $::balance_pins {
    set ::leaf_pins {}
    foreach pin $pins {
        dict lappend ::leaf_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
    set mean [::branch_arrival $strip]
    set count $::balance_pads
    ::pad_groups $::leaf_pins ::leaf_arrival [expr {$mean - $::env(CLOCK_LEAF_WINDOW)}] clk_leaf_pad
    set arrivals [lmap leaf [dict keys $::leaf_pins] {::leaf_arrival $leaf}]
    puts [format "clock balance: %s leaves %.3f to %.3f ns, mean %.3f ns, %d pads" $strip \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [::branch_arrival $strip] \
        [expr {$::balance_pads - $count}]]
}

# Find the pins that each branch's first pad drives
set register_port_net [[$block findBTerm axi_clk] getNet]
set entries {}
dict for {name branch} $::clock_trunk_branches {
    dict set entries $name [get_pins [dict get $branch first]]
}
dict set entries register_port [get_pins [lmap iterm [$register_port_net getITerms] {
    expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
}]]

# Delay the early branches ahead of their first stage
# The latest branch sets the aim. The trunk's nets are held only while the pads go in.
foreach name $::clock_trunk_nets {
    unset_dont_touch [get_nets $name]
}
set before {}
dict for {name entry} $entries {
    dict set before $name [::branch_arrival $name]
}
set count $::balance_pads
::pad_groups $entries ::branch_arrival [tcl::mathfunc::max {*}[dict values $before]] clk_pad
foreach name $::clock_trunk_nets {
    set_dont_touch [get_nets $name]
}
detailed_placement
estimate_parasitics -placement
set after {}
dict for {name entry} $entries {
    dict set after $name [::branch_arrival $name]
}

# Write the branch arrivals
set stream [open $::env(REPORTS_DIR)/4_clock_trunk.rpt w]
puts $stream [format "slice insertion delay %.3f ns at a sharp edge, %d pads of %s in all, %d on the trunk" \
    $::slice_latency $::balance_pads $::env(CLOCK_PAD_CELL) [expr {$::balance_pads - $count}]]
puts $stream [format "%-16s %10s %10s" branch before after]
dict for {name arrival} $before {
    puts $stream [format "%-16s %10.3f %10.3f" $name $arrival [dict get $after $name]]
}
close $stream
set spread [expr {[tcl::mathfunc::max {*}[dict values $after]] - [tcl::mathfunc::min {*}[dict values $after]]}]
puts [format "clock balance: %d pads, branch ends within %.3f ns" $::balance_pads $spread]
