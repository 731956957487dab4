# ============================================================================
# settings.tcl
# Bank partition sizes and placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The height is the data SRAM's 84 um plus rows (326 rows of 0.27 um); the
# width follows from the utilization once the netlist is known, in steps of
# 0.432 um so that both the site and the M5 track grid line up at the top.
set floorplan(height)        88.02
set floorplan(margin)        1.08
set floorplan(utilization)   0.53
set floorplan(growth)        1.06
set floorplan(width_step)    0.432

# Keep-out around every macro, and the channel beside each outer data SRAM
# that carries its pins.
set floorplan(halo)          2.0
set floorplan(channel)       8.0

# Strips along the SRAM pin edges kept half empty, so that hold buffers can
# stand next to the inputs once the clock tree is built.
set floorplan(hold_strip)    5.0
set floorplan(hold_density)  50

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place(density)           0.60

# Timing repair keeps to LVT and RVT; SLVT is not needed here.
set place(slvt_repair)       0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The partition's share of the 595 ps insertion limit is 260 ps at the slow
# corner. The skew bound leaves most of the 100 ps across both levels to the
# top; the slew aim keeps the clock pins under the sign-off's 60 ps at the
# typical corner.
set tree(max_skew)           30
set tree(max_slew)           45

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

#            chain  input          output          clock
set scan(chains) {
             0      scan_in[0]     scan_out[0]     clk
             1      scan_in[1]     scan_out[1]     clk
             2      scan_in[2]     scan_out[2]     clk
             3      scan_in[3]     scan_out[3]     clk
}

# ----------------------------------------------------------------------------
# Layout check
# ----------------------------------------------------------------------------

# Utilization of the core by cells, taps and macros, in percent.
set check(utilization)       {50 56}

# Pin sides: the first pattern that matches a port binds it to an edge, a
# layer and a stretch of that edge in shares of its length.
#             ports          edge     layer   from   to
set check(pins) {
              *              bottom   M5      0.0    1.0
}
