# Fill and the final database

foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_IN_ODB)
source $::env(ECO_IN_STATE)
set block [ord::get_db_block]

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set fill [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? $inst : [continue]}}]]
puts "fill: $fill fill cells"

# Save the database and its constraints as the flow's filled step
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
    read_sdc $sdc
}
write_db $::env(ECO_OUT_ODB)
write_sdc $::env(ECO_OUT_SDC)

# Report what the stage changed
set rerouted 0
foreach name $::eco_touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        incr rerouted
    }
}
puts "fill: [llength $::eco_added] cells added, [llength $::eco_removed] removed, [llength $::eco_resized] resized, [llength $::eco_touched] nets changed, $rerouted of them routed"
