# Extraction of a routed top, as sign-off extracts it

foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)

# Give the cut layers the resistances that sign-off's extraction takes
foreach {layer ohms} $::env(ECO_CUT_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "extract: $::env(ECO_DEF) into $::env(ECO_SPEF)"
