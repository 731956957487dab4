# ============================================================================
# pins.tcl
# Top-level pins by core, L2, clock and test groups
# ============================================================================

# Cores 0 to 3 on the north edge and 4 to 7 on the south edge, each in its
# own quarter, on M7 over the partitions. L2 on the east edge within the
# spine, on M6 over the east fill SRAM. Clocks, APB, resets and test at the
# south-west corner next to the cluster's clock root, and draw_done on the
# west edge of the spine.

set width      [expr {double([$die dx]) / $dbu}]
set height     [expr {double([$die dy]) / $dbu}]
set spine_low  [expr {double([[[$block findInst u_bank2] getBBox] yMax]) / $dbu}]
set spine_high [expr {double([[[$block findInst u_bank0] getBBox] yMin]) / $dbu}]
set quarter    [expr {$width / 4}]

set groups {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^core(\d)_} $name -> core]} {
        dict lappend groups core$core $name
    } elseif {[string match axi_* $name]} {
        dict lappend groups axi $name
    } elseif {[string match draw_done* $name]} {
        dict lappend groups draw $name
    } else {
        dict lappend groups corner $name
    }
}

# ----------------------------------------------------------------------------
# Pins over macros
# ----------------------------------------------------------------------------

# The pin placer offers no slots where a macro touches the edge, though the
# layer is free above it, so these pins are set by hand: on every second or
# third track, clear of the straps that come near the edge, nearest the
# centre of their stretch, in name order. The core pins over the partitions
# take every third M7 track: at every second, global routing left one-track
# jogs beside four of them in the row at the edge, where no layer runs east
# to west over a partition.
#               layer   offset   pitch   step
set tracks {
                M6      {0.016   0.064   2}
                M7      {0.016   0.064   3}
}

proc place_row {names layer edge low high} {
    global block dbu die tracks
    lassign [dict get $tracks $layer] offset pitch step
    set upright [expr {$edge in {top bottom}}]

    # Stretches taken by straps on this layer that come near the edge. The
    # grid stops its M7 straps 2.2 um short of the edge, and a pin in line
    # with one could be reached only by a jog where no other layer runs.
    set near  [expr {round(5.0 * $dbu)}]
    set taken {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                set reaches [dict get [list \
                    top    [expr {[$box yMax] >= [$die yMax] - $near}] \
                    bottom [expr {[$box yMin] <= [$die yMin] + $near}] \
                    left   [expr {[$box xMin] <= [$die xMin] + $near}] \
                    right  [expr {[$box xMax] >= [$die xMax] - $near}]] $edge]
                if {$reaches} {
                    lappend taken [expr {$upright ? [$box xMin] : [$box yMin]}] [expr {$upright ? [$box xMax] : [$box yMax]}]
                }
            }
        }
    }

    set clear [expr {round(2 * $pitch * $dbu)}]
    set free {}
    for {set k [expr {int(ceil(($low - $offset) / $pitch))}]} {$offset + $k * $pitch <= $high} {incr k $step} {
        set at [expr {round(($offset + $k * $pitch) * $dbu)}]
        set ok 1
        foreach {from to} $taken {
            if {$at > $from - $clear && $at < $to + $clear} {
                set ok 0
                break
            }
        }
        if {$ok} {
            lappend free $at
        }
    }
    if {[llength $free] < [llength $names]} {
        error "pins: [llength $names] pins but [llength $free] free tracks on $layer at $edge $low-$high"
    }

    set centre [expr {round(($low + $high) / 2 * $dbu)}]
    set nearest [lrange [lsort -integer -command [list apply {{c a b} {expr {abs($a - $c) - abs($b - $c)}}} $centre] $free] 0 [llength $names]-1]
    set size [expr {$upright ? {0.032 0.128} : {0.128 0.032}}]
    foreach name [lsort -dictionary $names] at [lsort -integer $nearest] {
        set along [expr {double($at) / $dbu}]
        set location [dict get [list \
            top    [list $along [expr {double([$die yMax]) / $dbu}]] \
            bottom [list $along 0] \
            left   [list 0 $along] \
            right  [list [expr {double([$die xMax]) / $dbu}] $along]] $edge]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

# The east end of the spine holds the fill SRAMs and their registers, so the
# port logic of cores 3 and 7 stands west of them; their pins keep to the
# west half of their quarter, above that logic.
foreach core {0 1 2 3 4 5 6 7} {
    set low  [expr {($core % 4) * $quarter}]
    set high [expr {$low + ($core % 4 == 3 ? $quarter / 2 : $quarter)}]
    place_row [dict get $groups core$core] M7 [expr {$core < 4 ? "top" : "bottom"}] $low $high
}
place_row [dict get $groups axi] M6 right $spine_low $spine_high

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

set corner_low [expr {$spine_low - $floorplan(corner_span)}]
set_io_pin_constraint -pin_names [dict get $groups draw]   -region [format "left:%.3f-%.3f" $spine_low $spine_high]
set_io_pin_constraint -pin_names [dict get $groups corner] -region [format "left:%.3f-%.3f" $corner_low $spine_low]

place_pins \
    -hor_layers       M6 \
    -ver_layers       M7 \
    -corner_avoidance 2 \
    -exclude          top:* \
    -exclude          bottom:* \
    -exclude          right:*
