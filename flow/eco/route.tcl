# Incremental routing of the changed nets

foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_IN_ODB)
source $::env(ECO_IN_STATE)
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/common/fastroute.tcl
set block [ord::get_db_block]

# Route again every net whose pins changed
# Their old wires go, so that detailed routing lays them anew from fresh guides. Untouched nets
# keep their wires.
global_route -start_incremental
set destroyed 0
foreach name $::eco_touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
global_route -end_incremental
puts "route: [llength $::eco_touched] nets to route, $destroyed old wires removed"

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas on the new routes until none is left
for {set round 1} {$round <= 3 && [check_antennas -report_file $::env(ECO_REPORTS)/antenna_$round.rpt] > 0} {incr round} {
    puts "route: antenna repair, round $round"
    repair_antennas $::env(ANTENNA_DIODE_CELL)
    detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
}
set violations [check_antennas -report_file $::env(ECO_REPORTS)/antenna.rpt]
puts "route: $violations antenna violations left"

# Count the cells that routing and antenna repair added
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend ::eco_added [$inst getName]
        puts "route: [$inst getName] ([[$inst getMaster] getName]) added"
    }
}

write_db $::env(ECO_OUT_ODB)
set stream [open $::env(ECO_OUT_STATE) w]
foreach name {eco_added eco_removed eco_resized eco_touched} {
    puts $stream [list set ::$name [set ::$name]]
}
close $stream
