# Functional change of the routed netlist

read_db $::env(ECO_IN_ODB)
source $::env(ECO_NETLIST_DATA)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$db getDbuPerMicron]

# Index the changed netlist by net
set ::eco_driver {}
set ::eco_loads {}
dict for {cell entry} $::eco_cells {
    dict for {pin info} [lindex $entry 1] {
        lassign $info direction net
        if {$direction eq "OUTPUT"} {
            dict set ::eco_driver $net [list $cell $pin]
        } else {
            dict lappend ::eco_loads $net [list $cell $pin]
        }
    }
}
dict for {port info} $::eco_ports {
    lassign $info direction net
    if {$net eq ""} {
        continue
    }
    if {$direction eq "INPUT"} {
        dict set ::eco_driver $net [list "" $port]
    } else {
        dict lappend ::eco_loads $net [list "" $port]
    }
}

# Look up the cells of the changed netlist
proc ::eco_master {cell} {
    return [lindex [dict get $::eco_cells $cell] 0]
}

proc ::eco_pin_net {cell pin} {
    return [lindex [dict get [lindex [dict get $::eco_cells $cell] 1] $pin] 1]
}

proc ::eco_kind {cell} {
    set master [::eco_master $cell]
    if {[[[ord::get_db] findMaster $master] isBlock]} {
        return block
    }
    if {[string match *lgcp* $master]} {
        return gate
    }
    if {[string match sg13g2_tie* $master]} {
        return tie
    }
    if {[string match sg13g2_*df* $master]} {
        return register
    }
    return logic
}

# Match the registers and clock gates of both netlists by name
# Synthesis names a register after its signal and the kind of flop that it inferred, and the kind
# may differ between the two runs (open_valid took an enable in one and not in the other). A
# register left without its exact name is matched by its signal's name.
proc ::eco_signal_name {name} {
    return [regsub {\$_[A-Z0-9_]+$} $name {}]
}
set unmatched {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match sg13g2_sdf* $master] || [string match *lgcp* $master]) && ![dict exists $::eco_cells [$inst getName]]} {
        dict set unmatched [::eco_signal_name [$inst getName]] $inst
    }
}
set ::eco_inst {}
foreach kind {register gate} {
    set ::eco_new_$kind {}
}
set renamed 0
dict for {cell entry} $::eco_cells {
    set kind [::eco_kind $cell]
    if {$kind eq "block" || $kind eq "logic" || $kind eq "tie"} {
        if {$kind eq "block"} {
            dict set ::eco_inst $cell [$block findInst $cell]
        }
        continue
    }
    set inst [$block findInst $cell]
    if {$inst eq "NULL" && [dict exists $unmatched [::eco_signal_name $cell]]} {
        set inst [dict get $unmatched [::eco_signal_name $cell]]
        dict unset unmatched [::eco_signal_name $cell]
        incr renamed
    }
    if {$inst eq "NULL"} {
        lappend ::eco_new_$kind $cell
    } else {
        dict set ::eco_inst $cell $inst
    }
}
if {[dict size $unmatched] > 0} {
    error "netlist: [dict size $unmatched] registers or gates of the layout are not in the changed netlist: [lrange [dict keys $unmatched] 0 9]"
}
puts "netlist: [dict size $::eco_inst] registers, gates and blocks matched, $renamed of them by signal name"
set new_ports {}
set read_ports {}
dict for {port info} $::eco_ports {
    lassign $info direction net
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        lappend new_ports $port
        continue
    }
    set layout_net [$bterm getNet]
    if {$direction eq "INPUT" && [dict exists $::eco_loads $net] && ($layout_net eq "NULL" || [llength [$layout_net getITerms]] == 0)} {
        lappend read_ports $port
    }
}
puts "netlist: new registers [llength $::eco_new_register]: [lsort -dictionary $::eco_new_register]"
puts "netlist: new clock gates [llength $::eco_new_gate]: [lsort -dictionary $::eco_new_gate]"
puts "netlist: new ports $new_ports, newly read ports $read_ports"

# Buffer the newly read ports as the register port's other inputs are
# The flow puts a buffer on every port, so that no port meets logic directly.
proc ::eco_port_buffer {direction} {
    set count {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match s_axi_* [$bterm getName]] || [$bterm getIoType] ne $direction || [$bterm getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]] && [$iterm isInputSignal] == ($direction eq "INPUT")} {
                dict incr count [$master getName]
            }
        }
    }
    return [[ord::get_db] findMaster [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]]
}

# Add an input buffer to each newly read port
set ::eco_added {}
set ::eco_touched {}
set port_buffers 0
foreach port $read_ports {
    set port_net [[$block findBTerm $port] getNet]
    set buffer [odb::dbInst_create $block [::eco_port_buffer INPUT] "eco_input_[incr port_buffers]"]
    set net [odb::dbNet_create $block "eco_input_net_$port_buffers"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    lappend ::eco_added [$buffer getName]
    lappend ::eco_touched [$port_net getName] [$net getName]
}

# Walk a net's input cone back to registers, ports, clock gates, ties and blocks
proc ::eco_cone_leaves {net} {
    set leaves {}
    set seen [dict create $net 1]
    set stack [list $net]
    while {[llength $stack] > 0} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {![dict exists $::eco_driver $net]} {
            continue
        }
        lassign [dict get $::eco_driver $net] cell pin
        if {$cell eq "" || [::eco_kind $cell] ne "logic"} {
            lappend leaves $net
            continue
        }
        dict for {input info} [lindex [dict get $::eco_cells $cell] 1] {
            lassign $info direction input_net
            if {$direction ne "OUTPUT" && ![dict exists $seen $input_net]} {
                dict set seen $input_net 1
                lappend stack $input_net
            }
        }
    }
    return $leaves
}

# Find the registers and gates whose cone reads a new register or a newly read port
set fresh {}
foreach cell [concat $::eco_new_register $::eco_new_gate] {
    dict for {pin info} [lindex [dict get $::eco_cells $cell] 1] {
        if {[lindex $info 0] eq "OUTPUT"} {
            dict set fresh [lindex $info 1] 1
        }
    }
}
foreach port $read_ports {
    dict set fresh [lindex [dict get $::eco_ports $port] 1] 1
}
set ::eco_changed {}
dict for {cell entry} $::eco_cells {
    set kind [::eco_kind $cell]
    if {$kind ni {register gate} || ![dict exists $::eco_inst $cell]} {
        continue
    }
    set pin [expr {$kind eq "register" ? "D" : "GATE"}]
    foreach leaf [::eco_cone_leaves [::eco_pin_net $cell $pin]] {
        if {[dict exists $fresh $leaf]} {
            dict set ::eco_changed $cell $pin
            break
        }
    }
}
puts "netlist: changed registers and gates [dict size $::eco_changed]: [lsort -dictionary [dict keys $::eco_changed]]"

# Collect the layout's nets that carry each signal of the changed netlist
# A pin of a cell that both netlists name alike carries the same signal in both, unless it is
# the data input of a changed register or gate. The input cones stop at these nets, so
# unchanged logic is reused and not copied.
set ::eco_same {}
proc ::eco_add_same {net layout_net source} {
    if {$layout_net eq "NULL"} {
        return
    }
    set entry [list $layout_net $source]
    if {![dict exists $::eco_same $net] || $entry ni [dict get $::eco_same $net]} {
        dict lappend ::eco_same $net $entry
    }
}
dict for {cell inst} $::eco_inst {
    if {[::eco_kind $cell] eq "block"} {
        continue
    }
    set entry [dict get $::eco_cells $cell]
    dict for {pin info} [lindex $entry 1] {
        lassign $info direction net
        if {[dict exists $::eco_changed $cell] && [dict get $::eco_changed $cell] eq $pin} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "netlist: $cell has no pin $pin in the layout"
        }
        ::eco_add_same $net [$iterm getNet] [expr {$direction eq "OUTPUT" ? "output" : "pin:$pin"}]
    }
}
dict for {port info} $::eco_ports {
    lassign $info direction net
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        continue
    }
    if {$direction eq "INPUT"} {
        ::eco_add_same $net [$bterm getNet] port
        continue
    }

    # Step back from an output port through its output buffers
    set layout_net [$bterm getNet]
    for {set depth 0} {$depth < 8 && $layout_net ne "NULL"} {incr depth} {
        ::eco_add_same $net $layout_net output
        set driver "NULL"
        foreach iterm [$layout_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
            break
        }
        set layout_net [[$driver findITerm A] getNet]
    }
}

# Follow a net through buffers, inverter pairs and delay cells
# Only nets of the same polarity are returned, and clock nets are not entered.
proc ::eco_buffer_tree {net} {
    set found [list $net]
    set level [list [list $net 0]]
    for {set depth 0} {$depth < 24 && [llength $level] > 0} {incr depth} {
        set next {}
        foreach entry $level {
            lassign $entry current parity
            foreach iterm [$current getITerms] {
                set master [[[$iterm getInst] getMaster] getName]
                if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                    continue
                }
                set inverts [string match sg13g2_inv* $master]
                foreach output [[$iterm getInst] getITerms] {
                    set out_net [$output getNet]
                    if {![$output isOutputSignal] || $out_net eq "NULL" || [$out_net getSigType] eq "CLOCK"} {
                        continue
                    }
                    set out_parity [expr {$parity ^ $inverts}]
                    if {!$out_parity} {
                        lappend found $out_net
                    }
                    lappend next [list $out_net $out_parity]
                }
            }
        }
        set level $next
    }
    return $found
}

# Return the layout nets that may serve a pin of a role
proc ::eco_candidates {net role {with_ports 0}} {
    if {![dict exists $::eco_same $net]} {
        return {}
    }
    set nets {}
    set ports {}
    foreach entry [dict get $::eco_same $net] {
        lassign $entry layout_net source
        switch $role {
            clock { set wanted [expr {$source eq "pin:CLK"}] }
            reset { set wanted [expr {$source eq "pin:RESET_B"}] }
            test { set wanted [expr {$source eq "pin:SCE"}] }
            default { set wanted 1 }
        }
        if {!$wanted} {
            continue
        }
        if {$role ne "data"} {
            lappend nets $layout_net
            continue
        }
        foreach tree_net [::eco_buffer_tree $layout_net] {
            if {$source eq "port" && $tree_net eq $layout_net} {
                lappend ports $tree_net
            } else {
                lappend nets $tree_net
            }
        }
    }
    # Take a port's own net only where it has no input buffer
    if {[llength $nets] == 0 || $with_ports} {
        lappend nets {*}$ports
    }
    return [lsort -unique $nets]
}

# Find layout gates that compute a signal of the changed netlist from the same signals
# A layout gate of the same function, whatever its drive, whose inputs carry the same signals on
# the same pins, carries the same output signal. Matching runs until no new signal is found, so
# logic that both syntheses built alike is reused.
proc ::eco_function {master} {
    return [regsub {_[0-9]+$} $master {}]
}
set ::eco_match_sets {}
proc ::eco_match_set {net} {
    if {![dict exists $::eco_match_sets $net]} {
        set names {}
        foreach layout_net [::eco_candidates $net data 1] {
            dict set names [$layout_net getName] 1
        }
        dict set ::eco_match_sets $net $names
    }
    return [dict get $::eco_match_sets $net]
}
set matched 0
for {set round 0} {$round < 64} {incr round} {
    set found 0
    dict for {cell entry} $::eco_cells {
        if {[::eco_kind $cell] ne "logic"} {
            continue
        }
        lassign $entry master pins
        set output_pin ""
        set inputs {}
        dict for {pin info} $pins {
            lassign $info direction net
            if {$direction eq "OUTPUT"} {
                set output_pin $pin
                set output_net $net
            } else {
                lappend inputs $pin $net
            }
        }
        if {$output_pin eq "" || [llength $inputs] == 0 || [dict exists $::eco_same $output_net]} {
            continue
        }
        set known 1
        foreach {pin net} $inputs {
            if {![dict exists $::eco_same $net]} {
                set known 0
                break
            }
        }
        if {!$known} {
            continue
        }
        set function [::eco_function $master]
        if {$function eq "sg13g2_buf"} {
            foreach entry [dict get $::eco_same [lindex $inputs 1]] {
                ::eco_add_same $output_net {*}$entry
            }
            incr found
            continue
        }
        lassign $inputs first_pin first_net
        foreach first_name [dict keys [::eco_match_set $first_net]] {
            foreach iterm [[$block findNet $first_name] getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] ne $first_pin || [::eco_function [[$inst getMaster] getName]] ne $function} {
                    continue
                }
                set same 1
                foreach {pin net} $inputs {
                    set other [$inst findITerm $pin]
                    if {$other eq "NULL" || [$other getNet] eq "NULL" || ![dict exists [::eco_match_set $net] [[$other getNet] getName]]} {
                        set same 0
                        break
                    }
                }
                set output [$inst findITerm $output_pin]
                if {$same && $output ne "NULL" && [$output getNet] ne "NULL"} {
                    ::eco_add_same $output_net [$output getNet] match
                    incr found
                    break
                }
            }
            if {[dict exists $::eco_same $output_net]} {
                break
            }
        }
    }
    incr matched $found
    if {$found == 0} {
        break
    }
}
puts "netlist: $matched gates of the changed netlist found in the layout"

# Name the new nets and cells
proc ::eco_name {name} {
    set base "eco_[string trim $name _]"
    set unique $base
    for {set index 1} {[[ord::get_db_block] findNet $unique] ne "NULL" || [[ord::get_db_block] findInst $unique] ne "NULL"} {incr index} {
        set unique "${base}_$index"
    }
    return $unique
}

# Build the new cells, following each input cone until it meets the layout
set ::eco_created {}
set ::eco_pending {}
set ::eco_reused {}

# Tell a pin's role: clock, reset, test control or data
proc ::eco_role {cell pin} {
    set kind [::eco_kind $cell]
    if {$pin eq "CLK"} {
        return clock
    }
    if {$kind eq "register" && $pin eq "RESET_B"} {
        return reset
    }
    if {$kind eq "gate" && $pin eq "SCE"} {
        return test
    }
    return data
}

# Take a flop's scan twin, named as the scan swap pairs them
proc ::eco_scan_twin {master} {
    set twin [regsub {^sg13g2_d} $master sg13g2_sd]
    set found [[ord::get_db] findMaster $twin]
    if {$found eq "NULL" || [$found findMTerm SCD] eq "NULL"} {
        error "netlist: no scan twin for $master"
    }
    return $found
}

# Create a cell of the changed netlist with its output nets, then join its inputs
proc ::eco_build {cell} {
    set block [ord::get_db_block]
    set kind [::eco_kind $cell]
    set master [[ord::get_db] findMaster [::eco_master $cell]]
    if {$kind eq "register"} {
        set master [::eco_scan_twin [::eco_master $cell]]
        set name $cell
    } elseif {$kind eq "gate"} {
        set name $cell
    } else {
        set name [::eco_name $cell]
    }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "netlist: cannot create $name"
    }
    lappend ::eco_added $name
    set pins [lindex [dict get $::eco_cells $cell] 1]
    dict for {pin info} $pins {
        lassign $info direction net
        if {$direction eq "OUTPUT"} {
            set new_net [odb::dbNet_create $block [::eco_name $net]]
            [$inst findITerm $pin] connect $new_net
            dict set ::eco_created $net $new_net
            lappend ::eco_touched [$new_net getName]
        }
    }
    dict for {pin info} $pins {
        lassign $info direction net
        if {$direction ne "OUTPUT"} {
            ::eco_hook $inst $pin $net [::eco_role $cell $pin]
        }
    }
    return $inst
}

# Join a new pin to the signal of a net of the changed netlist
proc ::eco_hook {inst pin net role} {
    set iterm [$inst findITerm $pin]
    if {[dict exists $::eco_created $net]} {
        $iterm connect [dict get $::eco_created $net]
        return
    }
    set source [dict get $::eco_driver $net]
    lassign $source cell source_pin
    if {$cell ne "" && [::eco_kind $cell] eq "tie"} {
        dict set ::eco_pending "[$inst getName] $pin" [list const [::eco_master $cell]]
        return
    }
    if {$cell ne "" && ($cell in $::eco_new_register || $cell in $::eco_new_gate)} {
        ::eco_build $cell
        $iterm connect [dict get $::eco_created $net]
        return
    }
    set candidates [::eco_candidates $net $role]
    if {[llength $candidates] > 0} {
        dict set ::eco_pending "[$inst getName] $pin" [list nets $candidates [::eco_candidates $net $role 1] $net]
        dict set ::eco_reused $net 1
        return
    }

    # Pass through a buffer of the changed netlist whose input the layout carries
    # The join below buffers again where a net runs out of fanout.
    if {$cell ne "" && [string match sg13g2_buf_* [::eco_master $cell]] && [llength [::eco_candidates [::eco_pin_net $cell A] $role]] > 0} {
        ::eco_hook $inst $pin [::eco_pin_net $cell A] $role
        return
    }
    if {$role ne "data" || $cell eq "" || [::eco_kind $cell] ne "logic"} {
        error "netlist: no source in the layout for net $net of [$inst getName]/$pin ($role)"
    }
    ::eco_build $cell
    $iterm connect [dict get $::eco_created $net]
}

# Build the new registers and gates with their cones
foreach cell [concat $::eco_new_register $::eco_new_gate] {
    if {![dict exists $::eco_created [::eco_pin_net $cell [expr {[::eco_kind $cell] eq "register" ? "Q" : "GCLK"}]]]} {
        ::eco_build $cell
    }
}

# Feed the changed registers and gates from their new cones
set old_nets {}
dict for {cell pin} $::eco_changed {
    set iterm [[dict get $::eco_inst $cell] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend old_nets $old
        lappend ::eco_touched [$old getName]
    }
    ::eco_hook [dict get $::eco_inst $cell] $pin [::eco_pin_net $cell $pin] data
}

# Drive the new output ports
foreach port $new_ports {
    lassign [dict get $::eco_ports $port] direction net
    if {$direction ne "OUTPUT"} {
        error "netlist: new input port $port is not handled"
    }
    if {![dict exists $::eco_created $net]} {
        ::eco_build [lindex [dict get $::eco_driver $net] 0]
    }
    set buffer [odb::dbInst_create $block [::eco_port_buffer OUTPUT] "eco_output_[incr port_buffers]"]
    set port_net [odb::dbNet_create $block $port]
    [$buffer findITerm A] connect [dict get $::eco_created $net]
    [$buffer findITerm X] connect $port_net
    set bterm [odb::dbBTerm_create $port_net $port]
    $bterm setIoType OUTPUT
    $bterm setSigType SIGNAL
    lappend ::eco_added [$buffer getName]
    lappend ::eco_touched $port
}

# Scan enable of the new flops, as the nearby scan flops take it
set scan_enables {}
foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]] && [$sce getNet] ne "NULL" && [$inst getName] ni $::eco_new_register} {
        dict set scan_enables [[$sce getNet] getName] 1
    }
}
set scan_enables [lmap name [dict keys $scan_enables] {$block findNet $name}]
foreach cell $::eco_new_register {
    dict set ::eco_pending "$cell SCE" [list nets $scan_enables $scan_enables scan_en]
}
puts "netlist: [llength $::eco_added] cells added, [dict size $::eco_reused] signals taken from the layout's nets"

# Collect where each net's pins stand, the new cells left out
set ::eco_added_set {}
foreach name $::eco_added {
    dict set ::eco_added_set $name 1
}
set ::eco_points {}
proc ::eco_net_points {net} {
    set name [$net getName]
    if {[dict exists $::eco_points $name]} {
        return [dict get $::eco_points $name]
    }
    set points {}
    foreach iterm [$net getITerms] {
        if {[dict exists $::eco_added_set [[$iterm getInst] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend points [list $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {[llength $points] == 0} {
        # A net that only new cells join stands where they do
        foreach iterm [$net getITerms] {
            set owner [[$iterm getInst] getName]
            if {[info exists ::eco_place] && [dict exists $::eco_place $owner]} {
                lappend points [dict get $::eco_place $owner]
            }
        }
        return $points
    }
    dict set ::eco_points $name $points
    return $points
}

proc ::eco_nearest {points x y} {
    set best {}
    set best_distance Inf
    foreach point $points {
        lassign $point px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $point
        }
    }
    return [list $best $best_distance]
}

# Choose among candidate nets the one nearest to a place
proc ::eco_choose {candidates x y} {
    set best [lindex $candidates 0]
    set best_distance Inf
    foreach net $candidates {
        lassign [::eco_nearest [::eco_net_points $net] $x $y] point distance
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    return $best
}

# Place the new cells where their pins pull them
# Each round moves every new cell to the mean of the points that its pins join: the nearest
# pin of a layout net, the other pins of a new net, and the nearest of its candidate nets.
set register_port {}
foreach bterm [$block getBTerms] {
    if {[string match s_axi_* [$bterm getName]]} {
        lappend register_port {*}[::eco_net_points [$bterm getNet]]
    }
}
set anchor_x [expr {[tcl::mathop::+ {*}[lmap point $register_port {lindex $point 0}]] / [llength $register_port]}]
set anchor_y [expr {[tcl::mathop::+ {*}[lmap point $register_port {lindex $point 1}]] / [llength $register_port]}]
set ::eco_place {}
foreach name $::eco_added {
    dict set ::eco_place $name [list $anchor_x $anchor_y]
}
proc ::eco_pin_point {inst iterm x y} {
    set name [$inst getName]
    set key "$name [[$iterm getMTerm] getName]"
    if {[dict exists $::eco_pending $key]} {
        lassign [dict get $::eco_pending $key] kind value
        if {$kind eq "const"} {
            return {}
        }
        set net [::eco_choose $value $x $y]
        return [lindex [::eco_nearest [::eco_net_points $net] $x $y] 0]
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        return {}
    }
    set points {}
    foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $::eco_place $other_name]} {
            lappend points [dict get $::eco_place $other_name]
        }
    }
    set fixed [::eco_net_points $net]
    if {[llength $points] == 0 && [llength $fixed] > 0} {
        return [lindex [::eco_nearest $fixed $x $y] 0]
    }
    lappend points {*}$fixed
    if {[llength $points] == 0} {
        return {}
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
for {set round 0} {$round < 40} {incr round} {
    set moved {}
    foreach name $::eco_added {
        set inst [$block findInst $name]
        lassign [dict get $::eco_place $name] x y
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set point [::eco_pin_point $inst $iterm $x $y]
            if {[llength $point] == 2} {
                set sum_x [expr {$sum_x + [lindex $point 0]}]
                set sum_y [expr {$sum_y + [lindex $point 1]}]
                incr count
            }
        }
        if {$count > 0} {
            dict set moved $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } else {
            dict set moved $name [list $x $y]
        }
    }
    set ::eco_place $moved
}

# Keep the new cells in the west strip
set core [$block getCoreArea]
set west_limit [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set west_limit [expr {min($west_limit, [[$inst getBBox] xMin])}]
    }
}
set west_limit [expr {$west_limit - int(([lindex $::env(MACRO_PLACE_HALO) 0] + 5.0) * $dbu)}]
dict for {name point} $::eco_place {
    set inst [$block findInst $name]
    lassign $point x y
    set width [[$inst getMaster] getWidth]
    set x [expr {int(max([$core xMin], min($x, $west_limit - $width)))}]
    set y [expr {int(max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight])))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Join the pending pins: the nearest candidate net, or a tie cell of their own
# A net at the library's fanout limit takes no more loads. Where every net of a signal is full,
# a new buffer fed from one that still has room drives the loads.
proc ::eco_fanout {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_DIODE_CELL)} {
            incr count
        }
    }
    return $count
}
set fanout_buffers {}
set buffers 0
set copies 0
set joined 0
set ties 0
while {[dict size $::eco_pending] > 0} {
    set key [lindex [dict keys $::eco_pending] 0]
    set entry [dict get $::eco_pending $key]
    dict unset ::eco_pending $key
    incr joined
    lassign $key name pin
    lassign $entry kind value
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    if {$kind eq "const"} {
        set tie_name "eco_tie_[incr ties]"
        set tie [odb::dbInst_create $block [$db findMaster $value] $tie_name]
        set tie_net [odb::dbNet_create $block "eco_tie_net_$ties"]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $tie_net
            }
        }
        [$inst findITerm $pin] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend ::eco_added $tie_name
        lappend ::eco_touched [$tie_net getName]
        continue
    }
    lassign $entry kind candidates feeds signal
    set open [lmap candidate $candidates {expr {[::eco_fanout $candidate] < $::env(ECO_MAX_FANOUT) ? $candidate : [continue]}}]
    if {[dict exists $fanout_buffers $signal]} {
        foreach buffered [dict get $fanout_buffers $signal] {
            if {[::eco_fanout $buffered] < $::env(ECO_MAX_FANOUT)} {
                lappend open $buffered
            }
        }
    }
    if {[llength $open] > 0} {
        set net [::eco_choose $open $x $y]
    } else {
        set feeds [lmap candidate $feeds {expr {[::eco_fanout $candidate] < $::env(ECO_MAX_FANOUT) ? $candidate : [continue]}}]

        # Copy the gate of a signal whose every net is full, next to the pin
        if {[llength $feeds] == 0 && $signal ne "scan_en" && [dict exists $::eco_created $signal]} {
            [$inst findITerm $pin] connect [dict get $::eco_created $signal]
            continue
        }
        set source [lindex [dict get $::eco_driver $signal] 0]
        if {[llength $feeds] == 0 && $signal ne "scan_en" && $source ne "" && [::eco_kind $source] eq "logic"} {
            set copy [::eco_build $source]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            [$inst findITerm $pin] connect [dict get $::eco_created $signal]
            incr copies
            continue
        }
        if {[llength $feeds] == 0} {
            error "netlist: every net that carries $signal is at its fanout limit"
        }
        set feed [::eco_choose $feeds $x $y]
        set buffer_name "eco_fanout_[incr buffers]"
        set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_FANOUT_BUFFER)] $buffer_name]
        set net [odb::dbNet_create $block "eco_fanout_net_$buffers"]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set ::eco_points [$net getName] [list [list $x $y]]
        dict lappend fanout_buffers $signal $net
        lappend ::eco_added $buffer_name
        lappend ::eco_touched [$feed getName] [$net getName]
    }
    [$inst findITerm $pin] connect $net
    lappend ::eco_touched [$net getName]
}
puts "netlist: $joined pins joined to the layout's nets, $ties tie cells; where nets ran out of fanout $buffers buffers and $copies gates copied"

# Remove the gates that no longer drive anything
# A gate is dead when its outputs reach no port and no input but antenna diodes. The sweep
# starts from the nets that the changed registers left, once every new pin is joined, so that
# no gate that a new pin reuses is taken.
set diode_master $::env(ANTENNA_DIODE_CELL)
proc ::eco_live_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_DIODE_CELL)} {
            return 1
        }
    }
    return 0
}
set ::eco_removed {}
set work $old_nets
while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[::eco_live_loads $net]} {
        continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [$driver getName] in $::eco_added} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [string match *lgcp* [$master getName]]} {
        continue
    }
    set dead 1
    set outputs {}
    set inputs {}
    foreach iterm [$driver getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            lappend outputs $pin_net
            if {[::eco_live_loads $pin_net]} {
                set dead 0
            }
        } else {
            lappend inputs $pin_net
        }
    }
    if {!$dead} {
        continue
    }
    foreach output $outputs {
        foreach iterm [$output getITerms] {
            set load [$iterm getInst]
            if {[[$load getMaster] getName] eq $diode_master} {
                lappend ::eco_removed [$load getName]
                odb::dbInst_destroy $load
            }
        }
    }
    lappend ::eco_removed [$driver getName]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            set ::eco_touched [lsearch -all -inline -not -exact $::eco_touched [$output getName]]
            odb::dbNet_destroy $output
        }
    }
    foreach input $inputs {
        lappend ::eco_touched [$input getName]
        lappend work $input
    }
}
puts "netlist: [llength $::eco_removed] dead cells removed: [lrange $::eco_removed 0 19]"

# Put the new output ports on the north edge, in a free slot among the register port's pins
# The register port's pins alternate between two layers on one grid, so a slot that holds a pin
# on one layer is free on the other.
set pins {}
foreach bterm [$block getBTerms] {
    if {[string match s_axi_* [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [[[lindex [$bpin getBoxes] 0] getTechLayer] getName] $box]
        }
    }
}
set pins [lsort -integer -index 0 $pins]
set taken {}
foreach pin $pins {
    dict set taken "[lindex $pin 0] [lindex $pin 1]" 1
}
set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
foreach port $new_ports {
    set bterm [$block findBTerm $port]
    set driver_x $anchor_x
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_x [lindex [[$iterm getInst] getLocation] 0]
        }
    }
    set best {}
    foreach pin $pins {
        lassign $pin x layer box
        set other [lindex [lsearch -all -inline -not -exact $layers $layer] 0]
        if {[dict exists $taken "$x $other"]} {
            continue
        }
        if {[llength $best] == 0 || abs($x - $driver_x) < abs([lindex $best 0] - $driver_x)} {
            set best [list $x $other $box]
        }
    }
    if {[llength $best] == 0} {
        error "netlist: no free slot for $port among the register port's pins"
    }
    lassign $best x layer box
    set half [expr {([$box xMax] - [$box xMin]) / 2}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x - $half}] [$box yMin] [expr {$x + $half}] [$box yMax]
    $bpin setPlacementStatus PLACED
    dict set taken "$x $layer" 1
    puts [format "netlist: port %s on %s at x %.2f um" $port $layer [expr {$x / double($dbu)}]]
}

source $::env(FLOW_DIR)/eco/scan_insert.tcl

# Connect the supplies and save
global_connect
set ::eco_touched [lsort -unique [lmap name $::eco_touched {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]]
write_db $::env(ECO_OUT_ODB)
set stream [open $::env(ECO_OUT_STATE) w]
puts $stream [list set ::eco_added $::eco_added]
puts $stream [list set ::eco_removed $::eco_removed]
puts $stream [list set ::eco_resized {}]
puts $stream [list set ::eco_touched $::eco_touched]
close $stream
puts "netlist: [llength $::eco_added] cells added, [llength $::eco_removed] removed, [llength $::eco_touched] nets touched"
