# Extraction of a filled level with its fill as grounded metal

foreach lef $::env(FILL_LEFS) {
    read_lef $lef
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]

# Give the cut layers the resistances that sign-off's extraction takes
foreach {layer ohms} $::env(FILL_CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Turn the fill into special wires of a ground net
# The extraction skips fill shapes, but it counts the coupling of signal wires to special wires
# as capacitance to ground. Grounded fill loads a wire more than floating fill does, so the
# figures bound the fill's effect from above.
if {$::env(FILL_AS_GROUND)} {
    set ground [odb::dbNet_create $block fill_ground]
    $ground setSpecial
    $ground setSigType GROUND
    set wire [odb::dbSWire_create $ground ROUTED]
    set count 0
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
        incr count
    }
    puts "extract: $count fill shapes as special wires of fill_ground"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FILL_RCX_RULES)
write_spef $::env(FILL_SPEF)
puts "extract: $::env(FILL_DEF) into $::env(FILL_SPEF)"
