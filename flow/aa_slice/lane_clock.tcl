# Own return lane clock ahead of the mean

# Hang the lane registers' leaf buffer one level up the tree
# The own lane registers stand at the west edge and keep 0.6 ns to their pins. The balanced tree
# clocked them 0.24 ns after the mean arrival that the port budgets count from, and ret_out[0]
# to ret_out[6] missed setup by 0.09 ns after routing. Moving their leaf buffer's input to the
# net one level up clocks them a buffer earlier, while that net keeps the fanout limit of 8.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match {lanes.own_lane*} [$inst getName]]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {[lsearch -exact $leaves $leaf] < 0} {
        lappend leaves $leaf
    }
}
if {[llength $leaves] == 0} {
    error "lane clock: no own lane register found"
}

set moved 0
foreach leaf $leaves {
    set driver "NULL"
    foreach pin [$leaf getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
        puts "lane clock: [$leaf getName] has no tree buffer, stays"
        continue
    }

    # Find the buffer that drives the leaf buffer
    set input [$driver findITerm A]
    set parent [$input getNet]
    set upper "NULL"
    foreach pin [$parent getITerms] {
        if {[$pin isOutputSignal]} {
            set upper [$pin getInst]
        }
    }
    if {$upper eq "NULL" || ![string match sg13g2_buf* [[$upper getMaster] getName]]} {
        puts "lane clock: [$parent getName] has no tree buffer, [$leaf getName] stays"
        continue
    }
    set grand [[$upper findITerm A] getNet]
    set loads 0
    foreach pin [$grand getITerms] {
        if {[$pin isInputSignal]} {
            incr loads
        }
    }
    if {$loads >= 8} {
        puts "lane clock: [$leaf getName] stays, [$grand getName] has $loads loads"
        continue
    }

    # Move the leaf buffer's input
    $input disconnect
    $input connect $grand
    puts "lane clock: [$driver getName] moved from [$parent getName] to [$grand getName]"
    incr moved
}
puts "lane clock: $moved leaf buffers of the own lane moved one level up"
