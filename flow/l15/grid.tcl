# ============================================================================
# grid.tcl
# Top-level power grid from M1 rails to M9
# ============================================================================

# The spine and channels have the partition's rails and M5/M6 straps, with
# M6 at twice the partition's pitch, because the spine's east-west wires
# need every M6 track that the top's own small current can spare. M7 straps
# cross the whole die and reach the partitions' M6 pins; M8 and M9 carry the
# bumps' current and nothing else. The V6 and V8 arrays get wider cut
# pitches than pdngen chooses, because its defaults break the via spacing
# rules of the deck.

# The chip's bumps land on the M9 straps, one of each rail every 50 um, and
# each feeds the straps of its net under its 16 um pad. A pair of straps
# takes 5 um and repeats every 6 um, so every pad, wherever it stands,
# covers two whole straps of each net. The M9 straps are the level's supply
# pins.

# Each partition draws 84 mA through its M6 pins. With M7 every 10.8 um and
# 2 um straps on M8 and M9, the sign-off read 3.3% of drop at the partitions
# from the bumps (run 009), most of it along the partitions' M6 pins to the
# next M7 strap and along M8 between the M9 straps. M7 at 5.4 um halves the
# first. M8 and M9 straps are at their widest, 2 um, so their pitch falls
# from 12.5 and 10 um to 6.25 and 6 um. M7 keeps 76% of its tracks for the
# core ports that cross the partitions.

#                 layer   width   spacing  pitch    offset
set straps {
                  M5      0.120   0.072    2.700    0.300
                  M6      0.288   0.096    10.800   0.513
                  M7      0.544   0.192    5.400    2.000
                  M8      2.000   1.000    6.250    1.000
                  M9      2.000   1.000    6.000    1.000
}

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partitions' supply pins are their M6 straps.
define_pdn_grid -name partition -macro -cells l15_bank -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# The fill SRAMs' supply pins are M4 bars, reached from the M5 straps.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
