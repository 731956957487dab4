# ============================================================================
# settings.tcl
# Top-level sizes and placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The partitions take their size from the bank's abstract. Channels and the
# spine are whole multiples of 0.432 um in x and of the 0.27 um row in y, so
# that every bank copy keeps its pins on the top's M5 tracks.
set floorplan(west_channel)  10.368
set floorplan(centre_channel) 10.368
set floorplan(margin)        0.0

# The spine carries every east-west wire of the top on M2, M4 and M6, since
# only M7 crosses the partitions. At 52 um global routing found about 2,560
# tracks across a cut, against 3,170 nets at the centre channel and 3,420 at
# the east banks' pins; 81 um gives about 3,980.
set floorplan(spine)         81.00
set floorplan(halo)          2.0

# The stretch of the west edge below the spine that holds the clock, APB,
# reset and test pins and, in the west channel beside it, their buffers and
# the clock root. From a core pin on the south edge the spine must stay
# nearer than this stretch, so it keeps 40 um clear of that edge.
set floorplan(corner_span)   40.0

# Fill SRAMs at the east end of the spine: u_fill1 against the east edge,
# u_fill0 this far west of it. The chunk 2 and 3 fill pins of banks 1 and 3
# end 11.25 um short of u_fill1, and u_fill0 must span them.
set floorplan(fill_gap)      11.0

# Registers that the R and AR channels reach within a cycle, in the region
# north of u_fill1. They take 161 um2 after the scan swap, 15% of the strip.
# Of the AR side only the output register stands there. The per-bank AR
# queues, in the region too, sent 549 nets past the fill SRAMs from the
# banks' miss pins.
set floorplan(fill_members)  {
    u_fill_buf.beat*
    u_fill_buf.u_beat1_gate*
    u_fill_buf.slot_err*
    u_fill_buf.parked*
    u_fill_buf.park_*
    u_fill_buf.rid_q*
    u_fill_buf.rresp_err_q*
    u_axi_ar.ar*
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place(density)           0.60

# Timing repair may use SLVT, within the cap that the report holds.
set place(slvt_repair)       1

# The placement repairs slew to half the limit here, not to 80%. For three in
# four fill bus nets over 50 um, extraction read up to 1.6 times the slew that
# the placement estimate gave (run 020), and the ECO repairs every extracted
# slew over 288 ps, 90% of the 320 ps limit.
set margin(place,slew)       50

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The top has about 300 ps of the 595 ps insertion limit to the partitions'
# clock pins. The skew bound counts the partitions' registers by their views,
# and keeps the spread of both levels together inside 100 ps.
set tree(max_skew)           40
set tree(max_slew)           45

# The fill SRAM clock pins may lead the read data slice's registers by this
# much at the slow corner, which keeps the flat spread over all sinks within
# the 100 ps limit with the tree's own 43 ps.
set tree(sram_lead)          50

# The built tree is evened out against this bound. In run 022 the builder
# left the fill region's registers, port registers of the R channel among
# them, 53 ps after the port registers' mean at SS, behind two BUFx4 stages,
# against the sign-off's 45.45 ps.
set tree(even_skew)          40

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The banks' chains pass through the top as wires (scan_in[15:0] and
# scan_out[15:0]); these are the top's own.
#            chain  input          output          clock
set scan(chains) {
             16     scan_in[16]    scan_out[16]    clk
             17     scan_in[17]    scan_out[17]    clk
             18     scan_in[18]    scan_out[18]    clk
             19     scan_in[19]    scan_out[19]    clk
             20     scan_in[20]    scan_out[20]    pclk
}

# ----------------------------------------------------------------------------
# Layout check
# ----------------------------------------------------------------------------

# Inputs that are bounded by a maximum delay instead of an input delay.
set check(asynchronous)      {rst_n presetn}

# Pin sides in shares of each edge: cores 0 to 3 on the north edge and 4 to 7
# on the south edge, a quarter each; L2 on the east edge within the spine;
# clocks, APB, resets and test at the south-west corner; draw_done on the
# west edge within the spine.
#             ports          edge     layer   from   to
set check(pins) {
              core0_*        top      M7      0.00   0.25
              core1_*        top      M7      0.25   0.50
              core2_*        top      M7      0.50   0.75
              core3_*        top      M7      0.75   1.00
              core4_*        bottom   M7      0.00   0.25
              core5_*        bottom   M7      0.25   0.50
              core6_*        bottom   M7      0.50   0.75
              core7_*        bottom   M7      0.75   1.00
              axi_*          right    M6      0.34   0.66
              draw_done*     left     M6      0.34   0.66
              *              left     M6      0.18   0.35
}
