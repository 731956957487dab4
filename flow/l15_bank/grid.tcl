# ============================================================================
# grid.tcl
# Bank partition power grid, M1/M2 rails and M5/M6 straps
# ============================================================================

# The top feeds the partition through its M6 straps, which are its supply
# pins. M5 runs at half the M6 pitch, because the data SRAMs draw 5 mW each
# through their M4 pins and the partition's share of the drop is only 0.6%.

#                 layer   width   spacing  pitch   offset
set straps {
                  M5      0.120   0.072    2.700   0.300
                  M6      0.288   0.096    5.400   0.513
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

# The SRAMs' supply pins are M4 bars across the macro, reached from the M5
# straps that pass over it.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram7_64x28} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
