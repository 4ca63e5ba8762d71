# SRAM clock ahead of the capture registers

# Move each SRAM's clock pin one level up the tree
# The read leaves about 1.1 ns after the SRAM's clock-to-output, and a balanced tree clocked an
# SRAM up to 4 ps after its capture registers. The tree gives each SRAM a buffer of its own, so
# the pin goes to that buffer's input net, one buffer earlier, while the net keeps the fanout
# limit of 8.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set moved 0
foreach inst $srams {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] ni {A_CLK B_CLK}} {
            continue
        }
        set leaf [$pin getNet]
        if {$leaf eq "NULL" || [llength [$leaf getITerms]] != 2} {
            continue
        }
        set driver "NULL"
        foreach other [$leaf getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
            continue
        }
        set parent [[$driver findITerm A] getNet]
        set loads 0
        foreach other [$parent getITerms] {
            if {[$other isInputSignal]} {
                incr loads
            }
        }
        if {$loads >= 8} {
            puts "sram clock: [$inst getName]/[[$pin getMTerm] getName] stays, [$parent getName] has $loads loads"
            continue
        }
        $pin disconnect
        $pin connect $parent
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
        puts "sram clock: [$inst getName]/[[$pin getMTerm] getName] moved to [$parent getName]"
        incr moved
    }
}
puts "sram clock: $moved SRAM clock pins moved one level up"
