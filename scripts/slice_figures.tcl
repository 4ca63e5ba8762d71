# Slice layout figures

# Read one corner's views and the layout
set corner $::env(FIGURE_CORNER)
set platform $::env(FIGURE_PLATFORM)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $::env(FIGURE_SRAMS)/lib/${sram}_$sram_suffix.lib
}
read_db $::env(FIGURE_ODB)

# Propagate the clock only once the tree is built
# Before the tree the clock port drives every register, and its arrivals mean nothing.
set block [ord::get_db_block]
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
set tree_built [expr {$clock_loads <= 8}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $::env(FIGURE_SDC)
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {[info exists ::env(FIGURE_SPEF)] && [file exists $::env(FIGURE_SPEF)]} {
    read_spef $::env(FIGURE_SPEF)
    set parasitics "extracted"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics "placement"
}
puts "figures: corner $corner, $parasitics parasitics"

# Report setup and hold
puts [format "figure setup_wns_ns %.3f" [worst_slack -max]]
puts [format "figure setup_tns_ns %.3f" [total_negative_slack -max]]
puts [format "figure hold_wns_ns %.3f" [worst_slack -min]]
puts [format "figure hold_tns_ns %.3f" [total_negative_slack -min]]

# Follow a net forward through buffers to the registers that it feeds
proc ::figure_capture_flops {net} {
    set flops {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 200} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_*df* $master]} {
                lappend flops $inst
            } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dly* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $flops
}

if {$tree_built} {
    # Measure insertion delay and skew over the register clock pins
    set arrivals {}
    set sram_arrivals {}
    foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival < -1e9} {
            continue
        }
        set iterm [$block findITerm [get_full_name $pin]]
        if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
            dict set sram_arrivals [[$iterm getInst] getName] $arrival
        } else {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        error "figures: no register clock pin has an arrival"
    }
    set arrivals [lsort -real $arrivals]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    puts [format "figure clock_registers %d" [llength $arrivals]]
    puts [format "figure insertion_delay_min_ns %.3f" [lindex $arrivals 0]]
    puts [format "figure insertion_delay_max_ns %.3f" [lindex $arrivals end]]
    puts [format "figure insertion_delay_mean_ns %.3f" [expr {$total / [llength $arrivals]}]]
    puts [format "figure register_skew_ns %.3f" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]

    # Compare each SRAM's clock with its capture registers
    # The read leaves about 1.1 ns after the SRAM's clock-to-output, so the SRAM must not be
    # clocked later than the registers that take its DOUT.
    set late_srams 0
    dict for {sram sram_arrival} $sram_arrivals {
        set capture {}
        foreach iterm [[$block findInst $sram] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach flop [::figure_capture_flops [$iterm getNet]] {
                    lappend capture [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
                }
            }
        }
        set capture [lsort -real $capture]
        if {[llength $capture] == 0} {
            error "figures: no capture register found behind $sram"
        }
        set lead [expr {[lindex $capture 0] - $sram_arrival}]
        puts [format "figure sram_clock %s %.3f ns, capture registers %d at %.3f to %.3f ns, lead %.3f ns" \
            $sram $sram_arrival [llength $capture] [lindex $capture 0] [lindex $capture end] $lead]
        if {$lead < 0} {
            incr late_srams
        }
    }
    puts "figure srams_clocked_after_capture $late_srams"
} else {
    puts "figures: no clock tree, $clock_loads loads on the clock port"
}

# Count utilization by the specification's definition
# Standard cells, fill aside, over the core less the macros and their halos, clipped to the core.
set dbu [[ord::get_db] getDbuPerMicron]
set core [$block getCoreArea]
set halo [expr {$::env(FIGURE_HALO) * $dbu}]
set cell_area 0.0
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
            [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set blocked 0.0
foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set blocked [expr {$blocked + double($x2 - $x1) * ($y2 - $y1)}]
}
for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $i] a1 b1 a2 b2
        lassign [lindex $boxes $j] c1 d1 c2 d2
        set width [expr {min($a2, $c2) - max($a1, $c1)}]
        set height [expr {min($b2, $d2) - max($b1, $d1)}]
        if {$width > 0 && $height > 0} {
            set blocked [expr {$blocked - double($width) * $height}]
        }
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set square [expr {double($dbu) * $dbu}]
puts [format "figure cell_area_um2 %.0f" [expr {$cell_area / $square}]]
puts [format "figure free_core_area_um2 %.0f" [expr {($core_area - $blocked) / $square}]]
puts [format "figure utilization_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $blocked)}]]
