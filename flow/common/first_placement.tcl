# First placement for locations

# Place the cells once by wire length
# With every pin fixed the flow skips this placement, and the steps after it need the cells'
# places.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    puts "first placement: $unplaced cells unplaced, running a wire-length placement"
    global_placement -skip_io -density [place_density_with_lb_addon]
}
