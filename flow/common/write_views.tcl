# Timing view of one corner

# Read this corner's libraries alone
# With several corners loaded, every view takes the slow corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Read the constraints without the port drivers
# The view writer would count the driving cell into every arc, so the constraints leave
# set_driving_cell out when timing_view is set.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(VIEW_PLATFORM)/setRC.tcl
read_spef $::env(VIEW_SPEF)

# Write the view with the clock's source latency left to the top
set_clock_latency -source 0 [all_clocks]
set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(VIEW_DESIGN)_$corner $::env(VIEW_DIR)/$::env(VIEW_DESIGN)_$corner.lib
puts "views: wrote the $corner timing view"

# Write the abstract once
if {$::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_DESIGN).lef
    puts "views: wrote the abstract"
}
