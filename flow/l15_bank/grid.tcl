# ============================================================================
# grid.tcl
# Bank partition power grid, M1/M2 rails and M5/M6 straps
# ============================================================================

# The top feeds the partition through its M6 straps, which are its supply
# pins. The data SRAMs draw 5 mW each through their M4 pins and the
# partition's share of the drop is only 0.6%, so M5 and M6 both run at
# 2.7 um. At 5.4 um only one M6 strap of each net crossed a tag SRAM.

#                 layer   width   spacing  pitch   offset
set straps {
                  M5      0.120   0.072    2.700   0.300
                  M6      0.288   0.096    2.700   0.513
}

define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' supply pins are M4 bars across the macro, reached by M5 straps
# of each SRAM's own grid, placed from its edge. Where a core strap crossed
# a data SRAM 0.05 um inside its pin edge, each via's M4 pad stood 27 nm
# from a signal pin and broke the deck's 40 nm rule (M4.S.2, 33 times at
# u_data3). The SRAM's own straps lie 1.0 to 14.8 um from its west edge,
# clear of the pin edge in either orientation.
define_pdn_grid -name data_sram -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_stripe -grid data_sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 1.060
add_pdn_connect -grid data_sram -layers {M4 M5}
add_pdn_connect -grid data_sram -layers {M5 M6}

# The sign-off draws each SRAM's current at one point in its middle. A tag
# SRAM is only 6 um tall and 14.6 um wide, so the core straps met it with
# five M5 straps of each net and left 0.9% of drop there. Its own M5 straps
# at 1.08 um reach the M6 straps that cross it through many more vias.
define_pdn_grid -name tag_sram -macro -cells fakeram7_64x28 -halo {2 2 2 2}
add_pdn_stripe -grid tag_sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.150
add_pdn_connect -grid tag_sram -layers {M4 M5}
add_pdn_connect -grid tag_sram -layers {M5 M6}
