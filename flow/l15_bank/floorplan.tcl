# ============================================================================
# floorplan.tcl
# Bank partition die, macros and keep-outs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# Cell area after the scan swap, which trades each flop for its scan twin.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $kit(scan_twins) [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $kit(scan_twins) [$master getName]]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set edge        $floorplan(margin)
set height      $floorplan(height)
set core_height [expr {$height - 2 * $edge}]
set core_width  [expr {($cell_area * $floorplan(growth) + $macro_area) / ($floorplan(utilization) * $core_height)}]
set width       [expr {ceil(($core_width + 2 * $edge) / $floorplan(width_step)) * $floorplan(width_step)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um" $cell_area $macro_area $width $height]

initialize_floorplan \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $edge $edge [expr {$width - $edge}] [expr {$height - $edge}]] \
    -site      $kit(site)
source $kit(tracks)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every fakeram pin sits on the macro's left edge, so MY turns it east.
set data_master [[ord::get_db] findMaster fakeram_256x128]
set tag_master  [[ord::get_db] findMaster fakeram7_64x28]
set data_width  [expr {double([$data_master getWidth])  / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set tag_width   [expr {double([$tag_master getWidth])   / $dbu}]
set tag_height  [expr {double([$tag_master getHeight])  / $dbu}]
set halo        $floorplan(halo)
set channel     $floorplan(channel)
set data_y      [expr {($height - $data_height) / 2}]

# Data SRAMs 0 and 1 at the west end and 2 and 3 at the east end, full
# height; the outer one of each pair has its pin channel beside it.
set west_outer [expr {$edge}]
set west_inner [expr {$west_outer + $data_width + $channel}]
set east_outer [expr {$width - $edge - $data_width}]
set east_inner [expr {$east_outer - $channel - $data_width}]

#                 instance                                   x            y        orientation
set data_plan [list \
    [macro_instance fakeram_256x128 {u_data0\M}]            $west_outer  $data_y  MY \
    [macro_instance fakeram_256x128 {u_data1\M}]            $west_inner  $data_y  MY \
    [macro_instance fakeram_256x128 {u_data2\M}]            $east_inner  $data_y  R0 \
    [macro_instance fakeram_256x128 {u_data3\M}]            $east_outer  $data_y  R0 ]

# Tag SRAMs in two columns about the centre, near the pin edge (south),
# their pins facing each other across the lookup logic between them.
set centre     [expr {$width / 2}]
set tag_gap    10.0
set tag_low    14.0
set tag_high   [expr {$tag_low + $tag_height + 2 * $halo}]
set tag_west   [expr {$centre - $tag_gap / 2 - $tag_width}]
set tag_east   [expr {$centre + $tag_gap / 2}]

set tag_plan [list \
    [macro_instance fakeram7_64x28 {u_tag0\M}]              $tag_west    $tag_low   MY \
    [macro_instance fakeram7_64x28 {u_tag1\M}]              $tag_west    $tag_high  MY \
    [macro_instance fakeram7_64x28 {u_tag2\M}]              $tag_east    $tag_low   R0 \
    [macro_instance fakeram7_64x28 {u_tag3\M}]              $tag_east    $tag_high  R0 ]

foreach {name x y orientation} [concat $data_plan $tag_plan] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows are cut around every macro by the halo; taps and endcaps follow.
tapcell \
    -distance       $kit(tap_distance) \
    -tapcell_master $kit(tap_cell) \
    -endcap_master  $kit(tap_cell) \
    -halo_width_x   $halo \
    -halo_width_y   $halo

# Hold room beside the pins of each data SRAM: east of the west pair, west of
# the east pair. They steer global placement only, and the detailed
# placement stage removes them, because endcaps stand inside.
set strip $floorplan(hold_strip)
foreach {left right} [list \
        [expr {$west_outer + $data_width}] [expr {$west_outer + $data_width + $channel}] \
        [expr {$west_inner + $data_width}] [expr {$west_inner + $data_width + $halo + $strip}] \
        [expr {$east_inner - $halo - $strip}] $east_inner \
        [expr {$east_outer - $channel}] $east_outer] {
    create_blockage -region [list $left $data_y $right [expr {$data_y + $data_height}]] \
        -max_density $floorplan(hold_density)
}
