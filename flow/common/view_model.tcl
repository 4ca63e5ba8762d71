# Timing-model writer, one mode and corner

# Read this corner's libraries alone
# With several corners loaded, every view takes the slow corner's clock-to-output.
foreach lib $::env(MODEL_LIBS) {
    read_liberty $lib
}
read_db $::env(MODEL_ODB)
read_spef $::env(MODEL_SPEF)

# Read constraints without port drivers
# The writer would count a driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the structure of the view
write_timing_model -library_name $::env(MODEL_NAME) -cell_name $::env(MODEL_DESIGN) $::env(MODEL_FILE)
puts "views: wrote the writer's model $::env(MODEL_NAME)"
