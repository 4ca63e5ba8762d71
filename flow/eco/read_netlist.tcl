# Changed netlist as Tcl data

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(ECO_DESIGN)
set block [ord::get_db_block]

# Write the ports and every instance's pins with their nets
set stream [open $::env(ECO_NETLIST_DATA) w]
set ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    dict set ports [$bterm getName] [list [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]]
}
puts $stream [list set ::eco_ports $ports]
set cells {}
foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        dict set pins [[$iterm getMTerm] getName] [list [$iterm getIoType] [$net getName]]
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
}
puts $stream [list set ::eco_cells $cells]
close $stream
puts "changed netlist: [dict size $ports] ports, [dict size $cells] instances written to $::env(ECO_NETLIST_DATA)"
