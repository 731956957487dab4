# ============================================================================
# floorplan.tcl
# Top-level die, partitions, fill SRAMs and keep-outs
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

set bank_master [[ord::get_db] findMaster l15_bank]
set bank_width  [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

set west_channel   $floorplan(west_channel)
set centre_channel $floorplan(centre_channel)
set spine          $floorplan(spine)
set width  [expr {$west_channel + 2 * $bank_width + $centre_channel}]
set height [expr {2 * $bank_height + $spine}]
puts [format "floorplan: partitions %.3f x %.3f um, die %.3f x %.3f um (%.2f:1)" \
    $bank_width $bank_height $width $height [expr {$width / $height}]]

initialize_floorplan \
    -die_area  [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height] \
    -site      $kit(site)
source $kit(tracks)

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Banks 0 and 1 north-west and north-east, 2 and 3 south-west and south-east.
# The south ones are mirrored (MX), so every pin edge faces the spine.
set spine_low  $bank_height
set spine_high [expr {$bank_height + $spine}]
set west_x     $west_channel
set east_x     [expr {$west_channel + $bank_width + $centre_channel}]

#                 instance   x          y            orientation
set bank_plan [list \
                  u_bank0    $west_x    $spine_high  R0 \
                  u_bank1    $east_x    $spine_high  R0 \
                  u_bank2    $west_x    0            MX \
                  u_bank3    $east_x    0            MX ]
foreach {name x y orientation} $bank_plan {
    if {[$block findInst $name] eq "NULL"} {
        error "floorplan: no partition $name"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Fill SRAMs
# ----------------------------------------------------------------------------

# Both at the east end of the spine, pins facing the fill and AXI logic
# between them; the centre of the spine stays free for the east-west wires.
set fill_master [[ord::get_db] findMaster fakeram7_64x256]
set fill_width  [expr {double([$fill_master getWidth]) / $dbu}]
set fill_height [expr {double([$fill_master getHeight]) / $dbu}]
set fill_y      [expr {$spine_low + ($spine - $fill_height) / 2}]
set fill_east   [expr {$width - $fill_width}]
set fill_west   [expr {$fill_east - $floorplan(fill_gap) - $fill_width}]

set fill_plan [list \
    [macro_instance fakeram7_64x256 {u_fill0\M}]   $fill_west   $fill_y   MY \
    [macro_instance fakeram7_64x256 {u_fill1\M}]   $fill_east   $fill_y   R0 ]
foreach {name x y orientation} $fill_plan {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Fill and AXI region
# ----------------------------------------------------------------------------

# The R channel's registers (beat and slot state) and the AR queue stand at
# the east end, between and beside the fill SRAMs, next to the L2 pins.
# Without the region the first placement drew the slot state to the APB
# registers at the west end, 400 um from the pins that index it, and the
# scan chains then held it there. The placer keeps all other cells out of a
# region, and the logic between its registers follows them in. Strips for
# each core's port registers under its pins were tried as well: the response
# multiplexers behind them then lost more than the outputs won.
# The region spans the fill SRAMs' height only. In the taller spine the
# strips above and below them are ordinary spine, for the port logic of
# cores 3 and 7 and the spine registers of banks 1 and 3, where the region
# had left 17 um gaps with no logic.
set region_west [expr {$fill_west - $floorplan(fill_region)}]
set region [odb::dbRegion_create $block fill_axi]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
    [expr {round($region_west * $dbu)}] [expr {round($fill_y * $dbu)}] \
    [expr {round($width * $dbu)}]       [expr {round(($fill_y + $fill_height) * $dbu)}]
set group [odb::dbGroup_create $region fill_axi]

# Names are matched without the escapes that the database keeps before
# brackets.
set members 0
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $floorplan(fill_members) {
        if {[string match $pattern $plain]} {
            $group addInst $inst
            incr members
            break
        }
    }
}
puts "floorplan: $members registers in the fill and AXI region"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

tapcell \
    -distance       $kit(tap_distance) \
    -tapcell_master $kit(tap_cell) \
    -endcap_master  $kit(tap_cell) \
    -halo_width_x   $floorplan(halo) \
    -halo_width_y   $floorplan(halo)

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Over the partitions the top has M7 alone, which runs north-south. A cell in
# a channel beside a partition, such as a buffer drawn to a core pin on the
# north or south edge, then needs east-west wires where there are none:
# global routing found 954 nets for 612 tracks across the centre channel.
# The channels therefore keep rows only within the spine, and the west
# channel also in its stretch beside the corner pins, which ends far enough
# above the south edge that the spine stays nearer to every core pin. The
# rows go with their taps, since a blockage over fixed taps fails the checks
# of legal placement.
set corner_low [expr {$spine_low - $floorplan(corner_span)}]
set centre_x   [expr {$west_channel + $bank_width}]

#                  x0           y0            x1                                   y1
set bare [list \
                   0            0             $west_channel                        $corner_low \
                   0            $spine_high   $west_channel                        $height \
                   $centre_x    0             [expr {$centre_x + $centre_channel}] $spine_low \
                   $centre_x    $spine_high   [expr {$centre_x + $centre_channel}] $height]

proc in_bare {box} {
    global bare dbu
    foreach {x0 y0 x1 y1} $bare {
        if {[$box xMin] >= round($x0 * $dbu) && [$box yMin] >= round($y0 * $dbu) &&
            [$box xMax] <= round($x1 * $dbu) && [$box yMax] <= round($y1 * $dbu)} {
            return 1
        }
    }
    return 0
}

set removed 0
foreach row [$block getRows] {
    if {[in_bare [$row getBBox]]} {
        odb::dbRow_destroy $row
        incr removed
    }
}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]] && [in_bare [$inst getBBox]]} {
        odb::dbInst_destroy $inst
    }
}
puts "floorplan: $removed rows removed from the channels beside the partitions"
