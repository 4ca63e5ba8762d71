# Checks after global routing

source $::env(FLOW_DIR)/common/report_stage.tcl

# Stop on overflow against the adjusted capacity
# The router accepts edges over the adjusted capacity while real tracks are free, and writes
# the last congestion report only when some edge is over. Detailed routing in such a spot is
# slow and seldom clean.
set congestion $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set overflow 0
if {[file exists $congestion]} {
    set stream [open $congestion]
    set overflow [regexp -all {violation type} [read $stream]]
    close $stream
}
puts "global route: $overflow gcell edges over the adjusted capacity"

# Stop while setup is far from met
# Detailed routing recovers little slack, so a global route that misses by more than the floor
# goes back to placement or the tree instead.
set setup [::report_stage 5_global_route]
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT) || $setup < $::env(ROUTE_SETUP_FLOOR)} {
    write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
    error [format "global route: %d edges over capacity (limit %d), setup WNS %.3f ns (floor %.2f ns)" \
        $overflow $::env(ROUTE_OVERFLOW_LIMIT) $setup $::env(ROUTE_SETUP_FLOOR)]
}
