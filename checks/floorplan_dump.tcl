# ============================================================================
# floorplan_dump.tcl
# Die, rows, blocks and cells of one layout
# ============================================================================

set level $::env(DUMP_LEVEL)
source build/kit/kit.tcl

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] {
    read_lef -library $lef
}
if {$level eq "l15"} {
    read_lef -library $::env(DUMP_BANK_LEF)
}
read_def $::env(DUMP_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc box {shape} {
    global dbu
    format "%.4f %.4f %.4f %.4f" [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}] \
        [expr {double([$shape xMax]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]
}

set dump [open $::env(DUMP_OUTPUT) w]
puts $dump "die [box [$block getDieArea]]"
foreach row [$block getRows] {
    puts $dump "row [box [$row getBBox]]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        puts $dump "unplaced [$inst getName] [$master getName]"
    } elseif {[$master isBlock]} {
        puts $dump "block [$inst getName] [$master getName] [box [$inst getBBox]]"
    } else {
        puts $dump "cell [$master getName] [$master getType] [box [$inst getBBox]]"
    }
}
close $dump
