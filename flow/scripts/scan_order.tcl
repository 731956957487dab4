# ============================================================================
# scan_order.tcl
# Scan chains ordered again along the clock tree
# ============================================================================

# Sourced by the clock tree stage once the tree stands and before hold
# repair, so that the repair sees the new scan paths.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chains and flops
# ----------------------------------------------------------------------------

proc box_center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc manhattan {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Stitched chains
set channel [open $build/3_2_scan_chains.txt]
set stitched [split [string trim [read $channel]] \n]
close $channel

set chain_ports  {}
set chain_flops  {}
set clock_chains {}
foreach line $stitched {
    lassign $line id input output clock names
    dict set chain_ports $id [list $input $output $clock]
    dict set chain_flops $id $names
    dict lappend clock_chains $clock $id
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan_order: chain $id names $name, which is not in the design"
        }
        set flop_inst($name) $inst
        set flop_at($name)   [box_center [$inst getBBox]]
        set flop_leaf($name) [[$inst findITerm CLK] getNet]
    }
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Late arrival at the fast corner
foreach name [array names flop_inst] {
    sta::redirect_string_begin
    report_arrival -scene fast [get_pins $name/CLK]
    set text [sta::redirect_string_end]
    if {![regexp {\) r [-0-9.]+:([-0-9.]+)} $text -> flop_arrival($name)]} {
        error "scan_order: no clock arrival at $name/CLK at the fast corner"
    }
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

proc clock_input {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "scan_order: clock net [$net getName] has no driver"
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [[$inst findITerm CLK] getNet]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        return [[$inst findITerm A] getNet]
    }
    error "scan_order: clock net [$net getName] is driven by $master [$inst getName]"
}

# Child nets and chain flops of each tree net
array set children {}
array set leaf_flops {}
dict for {clock ids} $clock_chains {
    set root [[$block findBTerm $clock] getNet]
    set children($root) {}
    foreach id $ids {
        foreach name [dict get $chain_flops $id] {
            set net $flop_leaf($name)
            if {![info exists children($net)]} {
                set children($net) {}
                while {$net ne $root} {
                    if {[llength [$net getBTerms]]} {
                        error "scan_order: $name is clocked from port [[lindex [$net getBTerms] 0] getName], not $clock"
                    }
                    set up [clock_input $net]
                    set known [info exists children($up)]
                    lappend children($up) $net
                    if {$known} {
                        break
                    }
                    set net $up
                }
            }
            lappend leaf_flops($flop_leaf($name)) $name
        }
    }
}

proc subtree_arrival {net} {
    set sum   0.0
    set count 0
    if {[info exists ::leaf_flops($net)]} {
        foreach name $::leaf_flops($net) {
            set sum [expr {$sum + $::flop_arrival($name)}]
            incr count
        }
        set ::leaf_mean($net) [expr {$sum / $count}]
    }
    foreach child $::children($net) {
        lassign [subtree_arrival $child] child_sum child_count
        set sum   [expr {$sum + $child_sum}]
        incr count $child_count
    }
    set ::subtree_mean($net) [expr {$sum / $count}]
    return [list $sum $count]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops of one leaf, nearest neighbour and then 2-opt
proc order_leaf {net} {
    set left $::leaf_flops($net)
    set path [list $::scan_position]
    set names {}
    while {[llength $left]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach name $left {
            set gap [manhattan [lindex $path end] $::flop_at($name)]
            if {$gap < $best_distance} {
                set best $index
                set best_distance $gap
            }
            incr index
        }
        lappend names [lindex $left $best]
        lappend path $::flop_at([lindex $left $best])
        set left [lreplace $left $best $best]
    }

    set last [expr {[llength $path] - 1}]
    set improved 1
    while {$improved} {
        set improved 0
        for {set first 1} {$first < $last} {incr first} {
            for {set end [expr {$first + 1}]} {$end <= $last} {incr end} {
                set before [lindex $path [expr {$first - 1}]]
                set gain [expr {[manhattan $before [lindex $path $first]] - [manhattan $before [lindex $path $end]]}]
                if {$end < $last} {
                    set after [lindex $path [expr {$end + 1}]]
                    set gain [expr {$gain + [manhattan [lindex $path $end] $after] - [manhattan [lindex $path $first] $after]}]
                }
                if {$gain > 1e-6} {
                    set path  [concat [lrange $path 0 [expr {$first - 1}]] [lreverse [lrange $path $first $end]] [lrange $path [expr {$end + 1}] end]]
                    set names [concat [lrange $names 0 [expr {$first - 2}]] [lreverse [lrange $names [expr {$first - 1}] [expr {$end - 1}]]] [lrange $names $end end]]
                    set improved 1
                }
            }
        }
    }
    lappend ::scan_sequence {*}$names
    set ::scan_position [lindex $path end]
}

# The later subtree goes first, so that a hop between leaves launches from
# the later clock into the earlier one and its hold check needs no padding.
proc visit_tree {net} {
    set items {}
    if {[info exists ::leaf_flops($net)]} {
        lappend items [list leaf $net $::leaf_mean($net)]
    }
    foreach child $::children($net) {
        lappend items [list tree $child $::subtree_mean($child)]
    }
    foreach item [lsort -real -decreasing -index 2 $items] {
        lassign $item kind node
        if {$kind eq "leaf"} {
            order_leaf $node
        } else {
            visit_tree $node
        }
    }
}

proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [list $item {*}$rest]
        }
    }
    return $result
}

# Port buffer at a chain end
proc port_buffer {bterm side} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$iterm isOutputSignal] == ($side eq "output")} {
            return $inst
        }
    }
    return ""
}

# Where a chain enters or leaves
proc port_at {bterm side} {
    set buffer [port_buffer $bterm $side]
    if {$buffer ne ""} {
        return [box_center [$buffer getBBox]]
    }
    return [box_center [[lindex [$bterm getBPins] 0] getBBox]]
}

# Each clock's order is cut into its chains at their present lengths. The
# chains take the segments in the order that keeps the port wires shortest.
set ordered_flops {}
dict for {clock ids} $clock_chains {
    set root [[$block findBTerm $clock] getNet]
    subtree_arrival $root

    set entries {}
    set exits   {}
    foreach id $ids {
        lassign [dict get $chain_ports $id] input output
        dict set entries $id [port_at [$block findBTerm $input] input]
        dict set exits   $id [port_at [$block findBTerm $output] output]
    }
    set x 0.0
    set y 0.0
    dict for {id at} $entries {
        set x [expr {$x + [lindex $at 0] / [llength $ids]}]
        set y [expr {$y + [lindex $at 1] / [llength $ids]}]
    }
    set scan_position [list $x $y]
    set scan_sequence {}
    visit_tree $root

    set best_cost 1e30
    foreach order [permutations $ids] {
        set cost  0.0
        set start 0
        set cut   {}
        foreach id $order {
            set end [expr {$start + [llength [dict get $chain_flops $id]] - 1}]
            set cost [expr {$cost + [manhattan [dict get $entries $id] $flop_at([lindex $scan_sequence $start])] \
                                  + [manhattan $flop_at([lindex $scan_sequence $end]) [dict get $exits $id]]}]
            dict set cut $id [lrange $scan_sequence $start $end]
            set start [expr {$end + 1}]
        }
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_cut  $cut
        }
    }
    set ordered_flops [dict merge $ordered_flops $best_cut]
    puts [format "scan_order: %s, %d flops on %d leaves, segments in chain order %s, port wires %.1f um" \
        $clock [llength $scan_sequence] [llength [lsort -unique [lmap name $scan_sequence { set flop_leaf($name) }]]] \
        [dict keys $best_cut] $best_cost]
}

# ----------------------------------------------------------------------------
# Rewire
# ----------------------------------------------------------------------------

proc port_cell {inst} {
    foreach pin {A Y} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
            return 1
        }
    }
    return 0
}

# Old scan paths off their nets
set stale  {}
set queued {}
dict for {id names} $chain_flops {
    set bterm  [$block findBTerm [lindex [dict get $chain_ports $id] 1]]
    set buffer [port_buffer $bterm output]
    set sinks  [lmap name $names { $flop_inst($name) findITerm SI }]
    lappend sinks [expr {$buffer ne "" ? [$buffer findITerm A] : $bterm}]
    foreach sink $sinks {
        set net [$sink getNet]
        if {$net eq "NULL"} {
            continue
        }
        $sink disconnect
        if {![dict exists $queued $net]} {
            dict set queued $net 1
            lappend stale $net
        }
    }
}

# Buffers and inverters that drove only the old scan path go, up the path
# until a cell with other loads, a port's own buffer or a dont_touch cell.
set removed_cells 0
set removed_nets  0
for {set index 0} {$index < [llength $stale]} {incr index} {
    set net [lindex $stale $index]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] || [port_cell $inst]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed_cells
        if {$input ne "NULL" && ![dict exists $queued $input]} {
            dict set queued $input 1
            lappend stale $input
        }
    }
    odb::dbNet_destroy $net
    incr removed_nets
}
puts "scan_order: removed $removed_cells buffers and inverters and $removed_nets nets of the old scan paths"

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# New chains
dict for {id names} $ordered_flops {
    lassign [dict get $chain_ports $id] input output
    set bterm  [$block findBTerm $input]
    set buffer [port_buffer $bterm input]
    set previous [expr {$buffer ne "" ? [[$buffer findITerm Y] getNet] : [$bterm getNet]}]
    foreach name $names {
        [$flop_inst($name) findITerm SI] connect $previous
        set previous [output_net $flop_inst($name)]
    }
    set bterm  [$block findBTerm $output]
    set buffer [port_buffer $bterm output]
    if {$buffer ne ""} {
        [$buffer findITerm A] connect $previous
    } else {
        $bterm connect $previous
    }
}

# ----------------------------------------------------------------------------
# Listing and counts
# ----------------------------------------------------------------------------

# Hops by kind, and their length in um
proc hop_counts {chains} {
    set hops    0
    set inside  0
    set later   0
    set length  0.0
    dict for {id names} $chains {
        foreach from [lrange $names 0 end-1] to [lrange $names 1 end] {
            incr hops
            if {$::flop_leaf($from) eq $::flop_leaf($to)} {
                incr inside
            } elseif {$::flop_arrival($from) >= $::flop_arrival($to)} {
                incr later
            }
            set length [expr {$length + [manhattan $::flop_at($from) $::flop_at($to)]}]
        }
    }
    return [list $hops $inside [expr {$hops - $inside}] $later $length]
}

set listing [open $build/4_1_scan_chains.txt w]
set summary [open $build/reports/scan_chains.rpt w]
puts $summary [format "%-6s %-14s %-14s %-6s %7s  %s" chain input output clock flops "polarity at output"]
foreach id [lsort -integer [dict keys $ordered_flops]] {
    lassign [dict get $chain_ports $id] input output clock
    set names [dict get $ordered_flops $id]
    set polarity [expr {[llength $names] % 2 ? "inverted" : "true"}]
    puts $listing [list $id $input $output $clock $names]
    puts $summary [format "%-6s %-14s %-14s %-6s %7d  %s" $id $input $output $clock [llength $names] $polarity]
}
close $listing

puts $summary ""
puts $summary [format "%-34s %10s %10s" "" stitched ordered]
foreach label {hops "hops inside one leaf" "hops between leaves" "  of them later into earlier" "hop length (um)"} \
        stitched_count [hop_counts $chain_flops] ordered_count [hop_counts $ordered_flops] {
    set line [format "%-34s %10.0f %10.0f" $label $stitched_count $ordered_count]
    puts $summary $line
    puts "scan_order: $line"
}
close $summary
