# Hand-off netlist of a routed level

read_db $::env(NETLIST_ODB)

# Leave out fill and tap cells only
# Antenna diodes stay in, because they sit on signal nets and the extracted parasitics name
# their pins.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    set type [[[ord::get_db] findMaster $master] getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        lappend physical $master
    }
}
puts "handoff: leaving out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
