# ============================================================================
# pins.tcl
# Bank partition pins, all on the south edge facing the spine
# ============================================================================

# Banks 0 and 1 sit north of the spine as placed; banks 2 and 3 are mirrored
# (MX) at the top, so the same south edge faces the spine in every copy.
# Pins on M5 (vertical), between the inner data SRAMs.

set halo      [expr {round($floorplan(halo) * $dbu)}]
set west_box  [[$block findInst [macro_instance fakeram_256x128 {u_data1\M}]] getBBox]
set east_box  [[$block findInst [macro_instance fakeram_256x128 {u_data2\M}]] getBBox]
set span_low  [expr {double([$west_box xMax] + $halo) / $dbu}]
set span_high [expr {double([$east_box xMin] - $halo) / $dbu}]
set quarter   [expr {($span_high - $span_low) / 4}]

# Chunks 0 and 1 of a fill go to the west data SRAMs, 2 and 3 to the east.
set fill_west {}
set fill_east {}
set middle    {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^fill_data\[(\d+)\]$} $name -> bit]} {
        if {$bit < 256} {
            lappend fill_west $name
        } else {
            lappend fill_east $name
        }
    } else {
        lappend middle $name
    }
}

#                      pins           from                              to
foreach {group low high} [list \
        $fill_west     $span_low                          [expr {$span_low + $quarter}] \
        $middle        [expr {$span_low + $quarter}]      [expr {$span_high - $quarter}] \
        $fill_east     [expr {$span_high - $quarter}]     $span_high] {
    set_io_pin_constraint -pin_names $group -region [format "bottom:%.3f-%.3f" $low $high]
}

place_pins \
    -hor_layers M6 \
    -ver_layers M5 \
    -exclude    top:* \
    -exclude    left:* \
    -exclude    right:*
