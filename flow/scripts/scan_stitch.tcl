# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after the first placement
# ============================================================================

source flow/scripts/open.tcl
open_stage 3_1_place_initial

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------------

read_synchronizers

# The port behind a clock net, through buffers, inverters and clock gates.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set scan_masters $kit(scan_cells)
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [is_synchronizer [$inst getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Each clock's flops are split into strips of equal count, one per chain.
# A chain runs north through the west half of its strip in bands, then south
# through the east half, so that it begins and ends near the pin edge.
set band 5.0

proc serpentine {members direction} {
    set rows {}
    foreach member $members {
        dict lappend rows [expr {int(floor([lindex $member 2] / $::band))}] $member
    }
    set order {}
    set flip 0
    foreach row [lsort -integer -$direction [dict keys $rows]] {
        set sorted [lsort -real -index 1 [dict get $rows $row]]
        if {$flip} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set flip [expr {!$flip}]
    }
    return $order
}

set chains {}
foreach {id input output clock} $scan(chains) {
    dict lappend chains $clock [list $id $input $output]
}

set ordered {}
dict for {clock members} $flops {
    if {![dict exists $chains $clock]} {
        error "scan_stitch: [llength $members] scan flops on clock '$clock', which has no chain"
    }
    set specs [dict get $chains $clock]
    set count [llength $specs]
    set members [lsort -real -index 1 $members]
    set total [llength $members]
    for {set k 0} {$k < $count} {incr k} {
        set strip [lrange $members [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set half  [expr {[llength $strip] / 2}]
        set order [concat \
            [serpentine [lrange $strip 0 [expr {$half - 1}]] increasing] \
            [serpentine [lrange $strip $half end] decreasing]]
        dict set ordered [lindex $specs $k 0] [list {*}[lrange [lindex $specs $k] 1 2] $clock [lmap member $order { lindex $member 0 }]]
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties the scan outputs low; their tie cells and buffers go once the
# port leaves the net.
proc drop_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^(TIE|BUF|INV|CKINV|HB)} $master]} {
            return
        }
        set next "NULL"
        if {![string match TIE* $master]} {
            set next [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

file mkdir $build/reports
set listing [open $build/3_2_scan_chains.txt w]
set summary [open $build/reports/scan_chains.rpt w]
puts $summary [format "%-6s %-14s %-14s %-6s %7s  %s" chain input output clock flops "polarity at output"]
foreach id [lsort -integer [dict keys $ordered]] {
    lassign [dict get $ordered $id] input output clock names
    set previous [port_net $input]
    foreach name $names {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set bterm [$block findBTerm $output]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    drop_dead_drivers $old

    # Every SDFH stage puts out QN, so the chain inverts once per flop.
    set polarity [expr {[llength $names] % 2 ? "inverted" : "true"}]
    puts $listing [list $id $input $output $clock $names]
    puts $summary [format "%-6s %-14s %-14s %-6s %7d  %s" $id $input $output $clock [llength $names] $polarity]
}
close $listing
close $summary

save_stage 3_2_scan_stitch
