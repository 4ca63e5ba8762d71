# Bus plan from the routed layout

# Read a setting from the environment
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "bus plan: ERROR $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "bus plan: ERROR missing $path"
        exit 1
    }
    return $path
}

# Stop with a failure that make sees
proc fail {message} {
    puts "bus plan: FAIL $message"
    exit 1
}

set buses {fragment pixel {pixel ready} {return lanes}}

# Name the bus of a port or slice pin, or none
proc bus_of {name} {
    switch -glob -- $name {
        frag_in_* - frag_out_* - frag_valid - frag_data* { return fragment }
        pix_in_ready - pix_out_ready - pix_ready { return {pixel ready} }
        pix_in_* - pix_out_* - pix_valid - pix_data* { return pixel }
        ret_in* - ret_out* - frag_credit* { return {return lanes} }
    }
    return ""
}

# Write the tables from both levels
if {[need BUS_STEP] eq "tables"} {
    # Format a length in microns with thousands separators
    proc thousands {value} {
        set text [format %.0f $value]
        while {[regsub {^(-?\d+)(\d{3})} $text {\1,\2} text]} {}
        return $text
    }

    # Write a simple table
    proc simple_table {header rows} {
        set widths [lmap cell $header {string length $cell}]
        foreach row $rows {
            set index 0
            foreach cell $row {
                lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
                incr index
            }
        }
        set rule [join [lmap width $widths {string repeat = $width}] "  "]
        set lines [list $rule]
        foreach row [concat [list $header] [list RULE] $rows [list RULE]] {
            if {$row eq "RULE"} {
                lappend lines $rule
                continue
            }
            set cells {}
            foreach cell $row width $widths {
                lappend cells [format "%-*s" $width $cell]
            }
            lappend lines [string trimright [join $cells "  "]]
        }
        return [join $lines \n]
    }

    # Wrap a paragraph
    proc paragraph {text} {
        set lines {}
        set line ""
        foreach word [regexp -all -inline {\S+} $text] {
            if {$line ne "" && [string length "$line $word"] > 95} {
                lappend lines $line
                set line $word
            } else {
                set line [string trimleft "$line $word"]
            }
        }
        lappend lines $line
        return [join $lines \n]
    }

    # Underline a subsection title
    proc heading {title} {
        return "$title\n[string repeat - [string length $title]]"
    }

    # Shorten a list of pin names to bus ranges
    proc pin_ranges {names} {
        set groups {}
        foreach name [lsort -dictionary $names] {
            if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
                dict lappend groups $base $bit
            } else {
                dict set groups $name {}
            }
        }
        set text {}
        dict for {base bits} $groups {
            if {[llength $bits] == 0} {
                lappend text "``$base``"
                continue
            }
            set bits [lsort -integer $bits]
            set low [lindex $bits 0]
            set high [lindex $bits end]
            if {$high - $low + 1 == [llength $bits] && [llength $bits] > 1} {
                lappend text "``$base\[$high:$low\]``"
            } else {
                lappend text "``$base\[[join [lreverse $bits] ,]\]``"
            }
        }
        return [join $text ", "]
    }

    # Read both levels' figures
    foreach level {slice top} {
        set file [need_file [need BUS_[string toupper $level]_DATA]]
        namespace eval $level [list source $file]
    }
    set run [need BUS_RUN]

    # Pin ranges
    # The slice's pins come from its own layout, and their heights at the top from every slice
    # instance, which must agree.
    set pin_rows {}
    set pin_heights {}
    foreach pin $slice::pins {
        lassign $pin bus owner edge layer y name
        dict lappend pin_heights [list $bus "slice, $edge edge" $layer] $y
    }
    set top_heights {}
    set port_heights {}
    foreach pin $top::pins {
        lassign $pin bus owner edge layer y name
        if {$owner eq "sayama_aa"} {
            dict lappend port_heights [list $bus "top, $edge edge" $layer] $y
        } else {
            dict lappend top_heights [list $bus "slice, $edge edge" $layer] [list $owner $y]
        }
    }
    set slice_names [lmap origin $top::slice_origins {lindex $origin 0}]
    # Check that every bus has pins on each edge that it crosses
    set edges [dict create \
        fragment {{top, west edge} {slice, west edge} {slice, east edge}} \
        pixel {{slice, west edge} {slice, east edge} {top, east edge}} \
        {pixel ready} {{slice, west edge} {slice, east edge} {top, east edge}} \
        {return lanes} {{top, west edge} {slice, west edge} {slice, east edge}}]
    dict for {bus names} $edges {
        foreach edge $names {
            set found 0
            dict for {key heights} [dict merge $pin_heights $port_heights] {
                incr found [expr {[lrange $key 0 1] eq [list $bus $edge] ? [llength $heights] : 0}]
            }
            if {$found == 0} {
                fail "the $bus bus has no pins on the $edge"
            }
        }
    }
    foreach bus $buses {
        foreach edge {{top, west edge} {slice, west edge} {slice, east edge} {top, east edge}} {
            foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
                set key [list $bus $edge $layer]
                if {[dict exists $port_heights $key]} {
                    set heights [lsort -real [dict get $port_heights $key]]
                    lappend pin_rows [list $bus $edge $layer [llength $heights] -- -- \
                        [format %.2f [lindex $heights 0]] [format %.2f [lindex $heights end]]]
                }
                if {![dict exists $pin_heights $key]} {
                    continue
                }
                set heights [lsort -real [dict get $pin_heights $key]]
                if {![dict exists $top_heights $key]} {
                    fail "no slice at the top has the $bus pins of the $edge on $layer"
                }
                set ranges {}
                foreach slice_name $slice_names {
                    set at_top [lsort -real [lmap entry [dict get $top_heights $key] {
                        expr {[lindex $entry 0] eq $slice_name ? [lindex $entry 1] : [continue]}}]]
                    if {[llength $at_top] != [llength $heights]} {
                        fail "$slice_name has [llength $at_top] $bus pins on its $edge on $layer, the slice [llength $heights]"
                    }
                    lappend ranges [list [lindex $at_top 0] [lindex $at_top end]]
                }
                if {[llength [lsort -unique $ranges]] != 1} {
                    fail "the slices' $bus pins on the $edge on $layer stand at different heights: $ranges"
                }
                lassign [lindex $ranges 0] top_low top_high
                lappend pin_rows [list $bus $edge $layer [llength $heights] \
                    [format %.2f [lindex $heights 0]] [format %.2f [lindex $heights end]] \
                    [format %.2f $top_low] [format %.2f $top_high]]
            }
        }
    }

    # Joins between neighbours and to the ports
    # Each east pin of a slice meets the west pin of the next slice, and each port its slice pin.
    proc tally {name key good {all 1}} {
        upvar $name counts
        if {![dict exists $counts $key]} {
            dict set counts $key {0 0}
        }
        lassign [dict get $counts $key] sum_good sum_all
        dict set counts $key [list [expr {$sum_good + $good}] [expr {$sum_all + $all}]]
    }

    # Name the west pin that a slice's east pin meets
    proc partner {name} {
        switch -regexp -matchvar match -- $name {
            {^frag_out_(.*)$} { return "frag_in_[lindex $match 1]" }
            {^pix_out_ready$} { return pix_in_ready }
            {^pix_out_(.*)$} { return "pix_in_[lindex $match 1]" }
            {^ret_in\[(\d+)\]$} { return "ret_out\[[lindex $match 1]\]" }
        }
        return ""
    }
    set place {}
    foreach pin $slice::pins {
        lassign $pin bus owner edge layer y name
        dict set place $name [list $layer $y]
    }
    set join_counts {}
    foreach pin $slice::pins {
        lassign $pin bus owner edge layer y name
        if {$edge ne "east"} {
            continue
        }
        set other [partner $name]
        if {$other eq "" || ![dict exists $place $other]} {
            fail "slice pin $name has no west partner"
        }
        tally join_counts [list $bus "slice east pin to its west partner"] \
            [expr {[dict get $place $other] eq [list $layer $y]}]
    }
    set port_partners [dict create frag_valid [list u_slice0 {frag_in_sel[0]}] \
        pix_valid [list u_slice3 pix_out_valid] pix_ready [list u_slice3 pix_out_ready]]
    set top_place {}
    foreach pin $top::pins {
        lassign $pin bus owner edge layer y name
        dict set top_place [list $owner $name] [list $layer $y]
    }
    foreach pin $top::pins {
        lassign $pin bus owner edge layer y name
        if {$owner ne "sayama_aa"} {
            continue
        }
        if {[dict exists $port_partners $name]} {
            set other [dict get $port_partners $name]
        } elseif {[regexp {^frag_data\[(\d+)\]$} $name -> bit]} {
            set other [list u_slice0 "frag_in_data\[$bit\]"]
        } elseif {[regexp {^pix_data\[(\d+)\]$} $name -> bit]} {
            set other [list u_slice3 "pix_out_data\[$bit\]"]
        } elseif {[regexp {^frag_credit\[(\d+)\]$} $name -> bit]} {
            set other [list u_slice0 "ret_out\[[expr {7 * $bit}]\]"]
        } else {
            fail "port $name has no slice pin to meet"
        }
        tally join_counts [list $bus "port to its slice pin"] \
            [expr {[dict get $top_place $other] eq [list $layer $y]}]
    }
    dict for {key counts} $top::straight {
        tally join_counts [list [lindex $key 0] "straight wire across a channel"] {*}$counts
    }
    set join_rows {}
    foreach bus $buses {
        foreach join {{port to its slice pin} {slice east pin to its west partner} {straight wire across a channel}} {
            if {[dict exists $join_counts [list $bus $join]]} {
                lassign [dict get $join_counts [list $bus $join]] good all
                lappend join_rows [list $bus $join $all $good]
            }
        }
    }

    # Segments of each bus, west to east
    set channels [lmap region $top::regions {
        expr {[string match "channel *" [lindex $region 0]] ? [lindex $region 0] : [continue]}}]
    set expected [dict create \
        fragment [concat {{west strip} {inside each slice}} $channels] \
        pixel [concat {{inside each slice}} $channels {{east strip}}] \
        {pixel ready} [concat {{inside each slice}} $channels {{east strip}}] \
        {return lanes} [concat {{west strip} {inside each slice}} $channels]]

    # Sum the nets and cells of each segment
    set totals {}
    foreach figures [list $slice::figures $top::figures] {
        dict for {name figure} $figures {
            set key [list [dict get $figure bus] [dict get $figure region]]
            if {![dict exists $totals $key]} {
                dict set totals $key [dict create nets 0 lengths {} longest 0.0 longest_at "" slew 0.0 slew_at ""]
            }
            set total [dict get $totals $key]
            dict incr total nets
            set lengths [dict get $total lengths]
            dict for {layer length} [dict get $figure lengths] {
                if {![dict exists $lengths $layer]} {
                    dict set lengths $layer 0.0
                }
                dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
            }
            dict set total lengths $lengths
            if {[dict get $figure longest] > [dict get $total longest]} {
                dict set total longest [dict get $figure longest]
                dict set total longest_at [dict get $figure label]
            }
            if {[dict get $figure slew] > [dict get $total slew]} {
                dict set total slew [dict get $figure slew]
                dict set total slew_at [dict get $figure slew_at]
            }
            dict set totals $key $total
        }
    }
    set kinds {}
    foreach cells [list $slice::cells $top::cells] {
        dict for {name cell} $cells {
            # Tell a buffer's purpose by the name that the flow gave it
            switch -glob -- $name {
                input* - output* { set kind "port buffer" }
                hold* { set kind "hold buffer" }
                default { set kind "repair buffer" }
            }
            if {[dict get $cell kind] eq "delay"} {
                set kind "hold delay cell"
            }
            if {[string match *inv* [dict get $cell master]]} {
                append kind " (inverter)"
            }
            dict lappend kinds [list [dict get $cell bus] [dict get $cell region] $kind] \
                [list [dict get $cell x] [dict get $cell y]]
        }
    }

    # Check that every segment of every bus found its nets
    foreach bus $buses {
        foreach segment [dict get $expected $bus] {
            if {![dict exists $totals [list $bus $segment]]} {
                fail "the $bus bus has no nets in the segment $segment"
            }
        }
    }

    # Order the rows: the expected segments first, then any net that leaves them
    set segment_keys {}
    foreach bus $buses {
        foreach segment [dict get $expected $bus] {
            lappend segment_keys [list $bus $segment]
        }
        foreach key [lsort [dict keys $totals]] {
            if {[lindex $key 0] eq $bus && $key ni $segment_keys} {
                lappend segment_keys $key
            }
        }
    }
    set layers {}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        dict for {key total} $totals {
            if {[dict exists $total lengths $layer] && $layer ni $layers} {
                lappend layers $layer
            }
        }
    }
    set length_rows {}
    set wire_rows {}
    set cell_rows {}
    foreach key $segment_keys {
        lassign $key bus segment
        set total [dict get $totals $key]
        set row [list $bus $segment [dict get $total nets]]
        foreach layer $layers {
            lappend row [expr {[dict exists $total lengths $layer] ? [thousands [dict get $total lengths $layer]] : "0"}]
        }
        lappend length_rows $row
        set buffers 0
        set delays 0
        foreach kind_key [dict keys $kinds] {
            if {[lrange $kind_key 0 1] ne $key} {
                continue
            }
            if {[lindex $kind_key 2] eq "hold delay cell"} {
                incr delays [llength [dict get $kinds $kind_key]]
            } else {
                incr buffers [llength [dict get $kinds $kind_key]]
            }
        }
        lappend wire_rows [list $bus $segment $buffers $delays [thousands [dict get $total longest]] \
            "``[dict get $total longest_at]``" [format %.3f [dict get $total slew]] "``[dict get $total slew_at]``"]
        foreach kind_key [lsort [dict keys $kinds]] {
            if {[lrange $kind_key 0 1] ne $key} {
                continue
            }
            set xs [lsort -real [lmap place [dict get $kinds $kind_key] {lindex $place 0}]]
            set ys [lsort -real [lmap place [dict get $kinds $kind_key] {lindex $place 1}]]
            lappend cell_rows [list $bus $segment [lindex $kind_key 2] [llength $xs] \
                [format %.0f [lindex $xs 0]] [format %.0f [lindex $xs end]] \
                [format %.0f [lindex $ys 0]] [format %.0f [lindex $ys end]]]
        }
    }

    # Logic at the ends of each bus
    set logic_rows {}
    foreach level {slice top} {
        set groups {}
        foreach entry [set ${level}::logic] {
            lassign $entry bus label edge name x y
            set owner [expr {[string match */* $label] ? "[lindex [split $label /] 0] $edge pins" : "$edge pins"}]
            dict lappend groups [list $bus $owner] [list $x $y]
        }
        foreach bus $buses {
            foreach key [lsort [dict keys $groups]] {
                if {[lindex $key 0] ne $bus} {
                    continue
                }
                set places [dict get $groups $key]
                set xs [lsort -real [lmap place $places {lindex $place 0}]]
                set ys [lsort -real [lmap place $places {lindex $place 1}]]
                lappend logic_rows [list $bus [expr {$level eq "slice" ? "slice" : "top"}] [lindex $key 1] \
                    [llength $places] [format %.0f [lindex $xs 0]] [format %.0f [lindex $xs end]] \
                    [format %.0f [lindex $ys 0]] [format %.0f [lindex $ys end]]]
            }
        }
    }

    # Supply straps across the bus rows
    set strap_rows {}
    foreach level {slice top} {
        foreach strap [lsort -real -index 2 [set ${level}::straps]] {
            lassign $strap net layer low high west east
            lappend strap_rows [list [expr {$level eq "slice" ? "slice" : "top"}] $net $layer \
                [format %.2f $low] [format %.2f $high] [format %.0f $west] [format %.0f $east]]
        }
    }

    # Slice pins that the top ties or leaves open
    set end_groups {}
    foreach end $top::ends {
        lassign $end bus label state
        lassign [split $label /] owner pin
        dict lappend end_groups [list $bus $owner $state] $pin
    }
    set end_rows {}
    foreach key [lsort [dict keys $end_groups]] {
        lassign $key bus owner state
        lappend end_rows [list $bus $owner [pin_ranges [dict get $end_groups $key]] $state]
    }

    # Write the tables
    set slice_rows [format "%.2f to %.2f um" {*}$slice::rows]
    set top_rows [format "%.2f to %.2f um" {*}$top::rows]
    set blocks [list \
        [paragraph "The tables in this section are generated by ``make bus-plan``\
            (``scripts/bus_report.tcl``) from the routed layouts of $run. Heights are pin centres in\
            um from the south edge of the slice or of the top, and x is in um from the west edge of\
            the same level, so the figures inside a slice hold for all four slices."] \
        [heading "Pin ranges"] \
        [simple_table {bus edge layer pins {lowest (slice)} {highest (slice)} {lowest (top)} {highest (top)}} $pin_rows] \
        [paragraph "Each join pairs a pin with the pin that it meets: a slice's east pin with the next\
            slice's west pin, a port with the end slice's pin, and a channel wire's two ends."] \
        [simple_table {bus join pairs {at equal height and layer}} $join_rows] \
        [heading "Wire length by layer"] \
        [paragraph "Routed wire in um on each layer, on the paths from each bus net's driver to its bus\
            sinks, summed over the segment. Scan branches and the stubs to antenna diodes are left out."] \
        [simple_table [concat {bus segment nets} $layers] $length_rows] \
        [heading "Repeaters, wires and slew"] \
        [paragraph "Repeaters are the buffers and inverters on the bus nets, and delay cells are counted\
            apart. The longest unbuffered wire is the routed path from a net's driver to its farthest\
            bus sink, named by the bus pin whose trace found the net. The slew is the worst at any pin\
            of the segment's nets at the slow corner, from the timer on the flow's extracted\
            parasitics (``6_final.spef``) of each level. Inside the slice the bus inputs are driven\
            as the slice's constraints state, so the slew at a slice input from its real neighbour is\
            the one in the channel rows, which the top times with the slices' timing views."] \
        [simple_table {bus segment repeaters {delay cells} {longest wire (um)} on {slew (ns)} at} $wire_rows] \
        [simple_table {bus segment kind cells {x from} {x to} {y from} {y to}} $cell_rows] \
        [heading "Logic at the bus ends"] \
        [paragraph "The cells, other than repeaters, that drive or receive the bus nets behind each\
            edge's pins. Inside the slice these are the stations, and the feedthrough return lanes\
            have none."] \
        [simple_table {bus level behind cells {x from} {x to} {y from} {y to}} $logic_rows] \
        [heading "Supply straps across the bus rows"] \
        [paragraph "Straps of the power grid on a bus pin layer between the lowest and the highest bus\
            pin, widened by 1 um ($slice_rows in the slice and $top_rows at the top)."] \
        [expr {[llength $strap_rows] > 0
            ? [simple_table {level net layer {y from} {y to} {x from} {x to}} $strap_rows]
            : "None at either level."}] \
        [heading "Slice pins without a neighbour"] \
        [simple_table {bus slice pins {at the top}} $end_rows]]
    set tables [join $blocks \n\n]

    set output [need BUS_TABLES]
    set stream [open $output w]
    puts $stream $tables
    close $stream
    puts "bus plan: tables written to $output"

    # Put the tables into the bus plan between its markers
    if {[info exists ::env(BUS_DOC)] && $::env(BUS_DOC) ne ""} {
        set document [need_file $::env(BUS_DOC)]
        set stream [open $document]
        set old [read $stream]
        close $stream
        set begin ".. Generated by make bus-plan, begin"
        set end ".. Generated by make bus-plan, end"
        set first [string first $begin $old]
        set last [string first $end $old]
        if {$first < 0 || $last < $first} {
            fail "$document has no markers \"$begin\" and \"$end\""
        }
        set new "[string range $old 0 [expr {$first + [string length $begin] - 1}]]\n\n$tables\n\n[string range $old $last end]"
        set stream [open $document w]
        puts -nonewline $stream $new
        close $stream
        puts "bus plan: tables put into $document"
    }
    exit 0
}

# Read one level with its extracted parasitics
set level [need BUS_LEVEL]
set out [need BUS_OUT]
foreach lib [need BUS_LIBS] {
    read_liberty [need_file $lib]
}
read_db [need_file [need BUS_ODB]]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    fail "[need BUS_ODB] holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc [need_file [need BUS_SDC]]
set_propagated_clock [all_clocks]
read_spef [need_file [need BUS_SPEF]]
puts "bus plan: $level read from [need BUS_ODB] with [need BUS_SPEF]"

# Convert database units to microns
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Sort cells into repeaters, ties, antenna diodes and logic
proc cell_kind {inst} {
    if {[[$inst getMaster] isBlock]} {
        return block
    }
    switch -glob -- [[$inst getMaster] getName] {
        sg13g2_buf_* - sg13g2_inv_* { return repeater }
        sg13g2_dlygate* { return delay }
        sg13g2_tie* { return tie }
        sg13g2_antenna* { return diode }
    }
    return logic
}

# Give a cell's output net and its first signal input net
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Tell a sink that serves only the scan chains
# A scan input or a lockup latch of the chain stitching ends the test, and so does a repeater
# whose loads all serve the scan chains or a scan output.
proc scan_only {iterm {depth 0}} {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] in {SCD SCE} || [string match scan_lockup_* [$inst getName]]} {
        return 1
    }
    if {$depth > 20 || [cell_kind $inst] ni {repeater delay}} {
        return 0
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            return 0
        }
        incr loads
    }
    foreach sink [$net getITerms] {
        if {[$sink getIoType] ne "INPUT" || [cell_kind [$sink getInst]] eq "diode"} {
            continue
        }
        if {![scan_only $sink [expr {$depth + 1}]]} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

# Find the driver of a net: an output of a cell or an input port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    return {}
}

# Collect the bus terminals
# At the slice these are its pins, at the top its ports and the slices' pins. A port input or a
# slice output drives the bus forward, and the rest receive it.
set slices {}
set terminals {}
foreach bterm [$block getBTerms] {
    set bus [bus_of [$bterm getName]]
    if {$bus eq ""} {
        continue
    }
    set role [expr {[$bterm getIoType] eq "INPUT" ? "source" : "sink"}]
    lappend terminals [list $bus [$bterm getName] bterm $bterm $role]
}
if {$level eq "sayama_aa"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "aa_slice"} {
            lappend slices $inst
        }
    }
    set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
    if {[llength $slices] != 4} {
        fail "expected four slices in $level, found [llength $slices]"
    }
    foreach inst $slices {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set bus [bus_of $pin]
            if {$bus eq ""} {
                continue
            }
            set role [expr {[$iterm getIoType] eq "OUTPUT" ? "source" : "sink"}]
            lappend terminals [list $bus "[$inst getName]/$pin" iterm $iterm $role]
        }
    }
}

# Trace every terminal through its repeaters
# A source is followed forward through buffers, inverters and delay cells to the logic that it
# feeds, and a sink backward to the logic that drives it. Tied and open terminals end there.
set bus_nets {}
set bus_cells {}
set logic_ends {}
set ends {}
foreach terminal $terminals {
    lassign $terminal bus label type object role
    set net [$object getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        lappend ends [list $bus $label open]
        continue
    }
    set driver [net_driver $net]
    if {[lindex $driver 0] eq "iterm" && [cell_kind [[lindex $driver 1] getInst]] eq "tie"} {
        set tie [[[[lindex $driver 1] getInst] getMaster] getName]
        lappend ends [list $bus $label [expr {[string match *tiehi* $tie] ? "tied high" : "tied low"}]]
        continue
    }
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set name [$net getName]
        if {[dict exists $bus_nets $name]} {
            if {[lindex [dict get $bus_nets $name] 0] ne $bus} {
                fail "net $name is on both the [lindex [dict get $bus_nets $name] 0] bus and the $bus bus"
            }
            continue
        }
        dict set bus_nets $name [list $bus $label $net]
        if {$role eq "source"} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm getIoType] ne "INPUT" || [scan_only $iterm]} {
                    continue
                }
                if {[cell_kind $inst] in {repeater delay}} {
                    dict set bus_cells [$inst getName] [list $bus $inst]
                    set next [output_net $inst]
                    if {$next ne "NULL"} {
                        lappend queue $next
                    }
                } elseif {[cell_kind $inst] eq "logic"} {
                    dict set logic_ends [list [$inst getName] [file dirname $label] $role $bus] [list $bus $label $inst]
                }
            }
        } else {
            set driver [net_driver $net]
            if {[lindex $driver 0] ne "iterm"} {
                continue
            }
            set inst [[lindex $driver 1] getInst]
            if {[cell_kind $inst] in {repeater delay}} {
                dict set bus_cells [$inst getName] [list $bus $inst]
                set next [input_net $inst]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            } elseif {[cell_kind $inst] eq "logic"} {
                dict set logic_ends [list [$inst getName] [file dirname $label] $role $bus] [list $bus $label $inst]
            }
        }
    }
}
puts "bus plan: [llength $terminals] terminals, [dict size $bus_nets] nets, [dict size $bus_cells] repeaters and delay cells"

# Split the top into strips, channels and bands by the slices' placement
# A region is a box. Pins that reach a little into a slice count as outside it, so a net or a
# cell falls into the region that holds its pins.
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set regions {}
set margin 2.0
if {$level eq "aa_slice"} {
    lappend regions [concat [list "inside each slice"] $die_box]
} else {
    lassign $die_box die_west die_south die_east die_north
    set west $die_west
    set index 0
    foreach inst $slices {
        set box [$inst getBBox]
        set slice_west [um [$box xMin]]
        set slice_east [um [$box xMax]]
        set slice_south [um [$box yMin]]
        set slice_north [um [$box yMax]]
        if {$index == 0} {
            lappend regions [list "west strip" $west $die_south [expr {$slice_west + $margin}] $die_north]
        } else {
            lappend regions [list "channel [$previous getName] to [$inst getName]" [expr {$west - $margin}] \
                $slice_south [expr {$slice_west + $margin}] $slice_north]
        }
        lappend regions [list "over [$inst getName]" [expr {$slice_west + $margin}] $slice_south \
            [expr {$slice_east - $margin}] $slice_north]
        set west $slice_east
        set previous $inst
        incr index
    }
    lappend regions [list "east strip" [expr {$west - $margin}] $die_south $die_east $die_north]
    set slices_west [um [[[lindex $slices 0] getBBox] xMin]]
    lappend regions [list "south band" $slices_west $die_south $west $slice_south]
    lappend regions [list "north band" $slices_west $slice_north $west $die_north]
}

proc region_of {x y} {
    foreach region $::regions {
        lassign $region name west south east north
        if {$x >= $west && $x <= $east && $y >= $south && $y <= $north} {
            return $name
        }
    }
    return "outside the die"
}

# Give a pin's centre in microns
proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Give a port's centre and layer
proc bterm_point {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_layer {bterm} {
    return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

# Read a net's routed wire as a graph
# Nodes are points on a layer, and edges are wire pieces and vias. A segment is cut where another
# path of the net starts or lands inside it, so every branch point is a node.
proc wire_graph {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set vias {}
    set segments {}
    set nodes {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        set point [$path cget -point]
        set x [$point getX]
        set y [$point getY]
        set layer [[$path cget -layer] getName]
        dict set nodes [list $x $y $layer] {}
        while {[$paths getNextShape $shape]} {
            set point [$shape cget -point]
            set next_x [$point getX]
            set next_y [$point getY]
            set next_layer [[$shape cget -layer] getName]
            set piece [$shape cget -shape]
            if {[$piece isVia]} {
                lappend vias [list [list $x $y $layer] [list $next_x $next_y $next_layer] 0 via]
            } elseif {[$piece isSegment]} {
                lappend segments [list $x $y $next_x $next_y $layer]
            } else {
                continue
            }
            set x $next_x
            set y $next_y
            set layer $next_layer
            dict set nodes [list $x $y $layer] {}
        }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $shape

    # Cut each segment at the nodes inside it
    set edges $vias
    foreach segment $segments {
        lassign $segment x1 y1 x2 y2 layer
        set stops [list [list 0 $x1 $y1] [list [expr {abs($x2 - $x1) + abs($y2 - $y1)}] $x2 $y2]]
        foreach node [dict keys $nodes] {
            lassign $node x y node_layer
            if {$node_layer ne $layer} {
                continue
            }
            if {($x1 == $x2 && $x == $x1 && $y > min($y1, $y2) && $y < max($y1, $y2))
                || ($y1 == $y2 && $y == $y1 && $x > min($x1, $x2) && $x < max($x1, $x2))} {
                lappend stops [list [expr {abs($x - $x1) + abs($y - $y1)}] $x $y]
            }
        }
        set stops [lsort -integer -index 0 -unique $stops]
        for {set index 1} {$index < [llength $stops]} {incr index} {
            lassign [lindex $stops [expr {$index - 1}]] from x y
            lassign [lindex $stops $index] to next_x next_y
            lappend edges [list [list $x $y $layer] [list $next_x $next_y $layer] [expr {$to - $from}] $layer]
        }
    }
    return [list nodes [dict keys $nodes] edges $edges]
}

# Find the node nearest to a point, on any layer
proc nearest_node {nodes point} {
    lassign $point px py
    set best ""
    set best_distance 0
    foreach node $nodes {
        lassign $node x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# Give the routed distance from one node to every other, and the edge that reaches each
proc distances_from {graph start} {
    set links {}
    set index 0
    foreach edge [dict get $graph edges] {
        lassign $edge a b length
        dict lappend links $a [list $b $length $index]
        dict lappend links $b [list $a $length $index]
        incr index
    }
    set done {}
    set open [dict create $start {0 -1}]
    while {[dict size $open] > 0} {
        set node ""
        dict for {candidate entry} $open {
            if {$node eq "" || [lindex $entry 0] < [lindex $best 0]} {
                set node $candidate
                set best $entry
            }
        }
        dict unset open $node
        dict set done $node $best
        if {![dict exists $links $node]} {
            continue
        }
        foreach link [dict get $links $node] {
            lassign $link other length edge
            if {[dict exists $done $other]} {
                continue
            }
            set distance [expr {[lindex $best 0] + $length}]
            if {![dict exists $open $other] || $distance < [lindex [dict get $open $other] 0]} {
                dict set open $other [list $distance $edge]
            }
        }
    }
    return $done
}

# Give the worst slew on a list of timer pins or ports
proc worst_slew {objects} {
    set worst 0.0
    set where ""
    foreach object $objects {
        set slew [get_property $object slew_max]
        if {$slew eq "" || ![string is double $slew]} {
            fail "no slew from the timer at [get_full_name $object]"
        }
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $object]
        }
    }
    return [list $worst $where]
}

# Find a pin or port in the timer by its exact name
proc timer_pin {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set found [get_pins -quiet $pattern]
    if {[llength $found] != 1} {
        fail "the timer has no pin $name"
    }
    return $found
}

proc timer_port {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    set found [get_ports -quiet $pattern]
    if {[llength $found] != 1} {
        fail "the timer has no port $name"
    }
    return $found
}

# Measure every bus net
# Only the bus's own sinks count: antenna diodes and scan branches are left out. The wire of a
# net is the wire on the routed paths from its driver to those sinks, and the longest unbuffered
# wire the longest of these paths, pin to pin.
set figures {}
dict for {name entry} $bus_nets {
    lassign $entry bus label net
    set driver [net_driver $net]
    if {$driver eq ""} {
        fail "net $name of the $bus bus has no driver"
    }
    set points {}
    set timer_objects {}
    set driver_point {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$iterm eq [lindex $driver 1]} {
            set driver_point [iterm_point $iterm]
        } elseif {[cell_kind $inst] eq "diode" || [scan_only $iterm]} {
            continue
        } else {
            lappend points [iterm_point $iterm]
        }
        lappend timer_objects [timer_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    foreach bterm [$net getBTerms] {
        if {$bterm eq [lindex $driver 1]} {
            set driver_point [bterm_point $bterm]
        } else {
            lappend points [bterm_point $bterm]
        }
        lappend timer_objects [timer_port [$bterm getName]]
    }
    if {[llength $points] == 0} {
        fail "net $name of the $bus bus ($label) has no sink"
    }
    set graph [wire_graph $net]
    if {$graph eq "" || [llength [dict get $graph edges]] == 0} {
        fail "net $name of the $bus bus ($label) has no routed wire"
    }
    lassign [nearest_node [dict get $graph nodes] $driver_point] start stub
    set reach [distances_from $graph $start]
    set longest 0
    set used {}
    foreach point $points {
        lassign [nearest_node [dict get $graph nodes] $point] node offset
        if {![dict exists $reach $node]} {
            fail "net $name of the $bus bus ($label) has a sink that its wire does not reach"
        }
        set longest [expr {max($longest, [lindex [dict get $reach $node] 0] + $offset + $stub)}]

        # Walk back to the driver and mark the edges on the way
        while {[set edge [lindex [dict get $reach $node] 1]] >= 0 && ![dict exists $used $edge]} {
            dict set used $edge {}
            lassign [lindex [dict get $graph edges] $edge] a b
            set node [expr {$a eq $node ? $b : $a}]
        }
    }
    set lengths {}
    foreach edge [dict keys $used] {
        lassign [lindex [dict get $graph edges] $edge] a b length layer
        if {$layer ne "via"} {
            dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + [um $length]}]
        }
    }

    # Place the net by its pins
    set found {}
    foreach point [concat [list $driver_point] $points] {
        set here [region_of [um [lindex $point 0]] [um [lindex $point 1]]]
        if {$here ni $found} {
            lappend found $here
        }
    }
    set region [expr {[llength $found] == 1 ? [lindex $found 0] : "across [join [lsort $found] { and }]"}]
    lassign [worst_slew $timer_objects] slew slew_at
    dict set figures $name [list bus $bus region $region label $label lengths $lengths \
        longest [um $longest] slew $slew slew_at $slew_at]
}

# Place the repeaters
set cells {}
dict for {name entry} $bus_cells {
    lassign $entry bus inst
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set cells $name [list bus $bus region [region_of $x $y] x $x y $y kind [cell_kind $inst] \
        master [[$inst getMaster] getName]]
}

# Measure the pin ranges on each edge
# At the top the slices' pins are taken from every slice, in the top's coordinates.
set pins {}
set die_west [um [$die xMin]]
set die_east [um [$die xMax]]
foreach terminal $terminals {
    lassign $terminal bus label type object role
    if {$type eq "bterm"} {
        lassign [bterm_point $object] x y
        set layer [bterm_layer $object]
        set x [um $x]
        set edge [expr {abs($x - $die_west) < abs($x - $die_east) ? "west" : "east"}]
        set owner $level
    } else {
        set inst [$object getInst]
        set box [$inst getBBox]
        set mpin [lindex [[$object getMTerm] getMPins] 0]
        set shape [lindex [$mpin getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        lassign [iterm_point $object] x y
        set x [um $x]
        set edge [expr {abs($x - [um [$box xMin]]) < abs($x - [um [$box xMax]]) ? "west" : "east"}]
        set owner [$inst getName]
    }
    lappend pins [list $bus $owner $edge $layer [um $y] [lindex [split $label /] end]]
}

# Place the logic at the ends of the bus, by the edge of its pin
set logic {}
set pin_edges {}
foreach pin $pins {
    lassign $pin bus owner edge layer y name
    dict set pin_edges [expr {$owner eq $level ? $name : "$owner/$name"}] $edge
}
dict for {key entry} $logic_ends {
    lassign $entry bus label inst
    set name [$inst getName]
    set box [$inst getBBox]
    lappend logic [list $bus $label [dict get $pin_edges $label] $name \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find supply straps on the pin layers across the bus rows
# The pads of the rails' via stacks are shorter than a strap's length here and are left out.
set strap_length 20.0
set pin_layers [lsort -unique [lmap pin $pins {lindex $pin 3}]]
set heights [lsort -real [lmap pin $pins {lindex $pin 4}]]
set rows_low [expr {[lindex $heights 0] - 1.0}]
set rows_high [expr {[lindex $heights end] + 1.0}]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni $pin_layers} {
                continue
            }
            set low [um [$box yMin]]
            set high [um [$box yMax]]
            if {$high > $rows_low && $low < $rows_high && [um [$box getDX]] >= $strap_length} {
                lappend straps [list [$net getName] [[$box getTechLayer] getName] $low $high \
                    [um [$box xMin]] [um [$box xMax]]]
            }
        }
    }
}
set straps [lsort -unique $straps]

# Check the straight joins across the channels
# A channel net is straight when its wire is one segment on one layer between two pins at equal
# heights.
set straight {}
dict for {name figure} $figures {
    if {![string match "channel *" [dict get $figure region]]} {
        continue
    }
    set net [lindex [dict get $bus_nets $name] 2]
    set graph [wire_graph $net]
    set key [list [dict get $figure bus] [dict get $figure region]]
    set is_straight 0
    if {[llength [dict get $graph edges]] == 1} {
        lassign [lindex [dict get $graph edges] 0] a b length layer
        set is_straight [expr {$layer ne "via" && $length > 0 && [lindex $a 1] == [lindex $b 1]}]
    }
    dict update straight $key counts {
        if {![info exists counts]} {
            set counts {0 0}
        }
        lset counts 0 [expr {[lindex $counts 0] + $is_straight}]
        lset counts 1 [expr {[lindex $counts 1] + 1}]
    }
}

# Check that every bus finds pins and nets
foreach bus $buses {
    set found_pins [llength [lsearch -all -index 0 -exact $pins $bus]]
    set found_nets 0
    dict for {name figure} $figures {
        incr found_nets [expr {[dict get $figure bus] eq $bus}]
    }
    if {$found_pins == 0 || $found_nets == 0} {
        fail "the $bus bus has $found_pins pins and $found_nets nets in $level"
    }
    puts "bus plan: $level $bus bus, $found_pins pins, $found_nets nets"
}

# Save the level's figures for the tables
set slice_origins {}
foreach inst $slices {
    set box [$inst getBBox]
    lappend slice_origins [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set stream [open $out w]
puts $stream [list set level $level]
puts $stream [list set source [list odb [need BUS_ODB] spef [need BUS_SPEF] sdc [need BUS_SDC]]]
puts $stream [list set regions $regions]
puts $stream [list set slice_origins $slice_origins]
puts $stream [list set figures $figures]
puts $stream [list set cells $cells]
puts $stream [list set pins $pins]
puts $stream [list set ends $ends]
puts $stream [list set logic $logic]
puts $stream [list set straps $straps]
puts $stream [list set rows [list $rows_low $rows_high]]
puts $stream [list set straight $straight]
close $stream
puts "bus plan: $level figures written to $out"
