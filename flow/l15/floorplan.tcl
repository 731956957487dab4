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

# u_fill0 is centred under the chunk 2 and 3 fill pins of banks 1 and 3, whose
# spine registers take the strips above and below it. No partition pin lies
# over u_fill1, so it stands on bank 3's keep-out and leaves a single strip
# for the region. The pins of u_fill1 face west, into the channel between
# the two. The pins of u_fill0 face west too, towards the spine fill
# registers: facing the channel, its 256 read data wires first crossed the
# SRAM westward on M6, 145 to 164 of them on the 180 tracks of a 12.3 um
# band, and its reads to banks 0 and 2 made 21 of the top's 200 worst
# endpoints, which the estimates read up to 205 ps too fast. Facing west, its
# write data, address and enables cross the SRAM instead, from the channel;
# the worst setup slack into its pins was then +216.8 ps at sign-off, against
# +171.8 ps facing the channel (run 038).
set fill_master [[ord::get_db] findMaster fakeram7_64x256]
set fill_width  [expr {double([$fill_master getWidth]) / $dbu}]
set fill_height [expr {double([$fill_master getHeight]) / $dbu}]
set fill_east   [expr {$width - $fill_width}]
set fill_west   [expr {$fill_east - $floorplan(fill_gap) - $fill_width}]
set centre_y    [expr {$spine_low + ($spine - $fill_height) / 2}]
set flush_y     [expr {$spine_low + $floorplan(halo)}]

set fill_plan [list \
    [macro_instance fakeram7_64x256 {u_fill0\M}]   $fill_west   $centre_y   R0 \
    [macro_instance fakeram7_64x256 {u_fill1\M}]   $fill_east   $flush_y    R0 ]
foreach {name x y orientation} $fill_plan {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Fill and AXI region
# ----------------------------------------------------------------------------

# Beat 1, the slot state and the AR output register, beside the L2 pins.
# Without the region the first placement drew the slot state to the APB
# registers at the west end, 400 um from the pins that index it, and the
# scan chains then held it there.
# The placer keeps other cells out of a region, and the repairs' new buffers
# join the group of the cells that they drive. The read data slice stays out,
# since its input multiplexers would be kept outside, and so do the spine
# registers of banks 1 and 3, which their pins hold. In a region of their own
# they kept fill bus buffers that also serve bank 2 (-212 ps at placement).
# The region is north of u_fill1 because the east scan chain ends in the
# spine's south rows. A region there kept the buffers of scan_out[19] beside
# its last flop, and the output missed by 787 ps at placement.
# The region starts at u_fill1's placed top edge, which place_macro snaps to
# the grid.
set fill_box   [[$block findInst [macro_instance fakeram7_64x256 {u_fill1\M}]] getBBox]
set region_low [expr {double([$fill_box yMax]) / $dbu}]
set region [odb::dbRegion_create $block fill_axi]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
    [expr {round($fill_east * $dbu)}] [expr {round($region_low * $dbu)}] \
    [expr {round($width * $dbu)}]     [expr {round($spine_high * $dbu)}]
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
