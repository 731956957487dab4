===============================================
Run 006: routed top and its first sign-off runs
===============================================

With the floorplan of run 005 the top routed in about 11 minutes of its 18
minute flow, with no router violation and no wiring fault, and streamed to
GDS with the bank's GDS merged. The sign-off's timing, layout and deck
groups then ran on it. Placement, grid, routing, macros, power, IR (fed over
the M9 straps), LVS and the constraint checks passed. Three groups failed::

    FAIL  electrical  slew/func/SS: 4 pins over; worst load_slew32422/A
                      0.4507 ns (at most 0.32)
    FAIL  clocks      slew/func/TT: 87.666 ps (at most 60),
                      u_fill_buf.beat1[235]$_DFF_P_/CLK; 126 of 14578 pins over
    FAIL  slack       setup/func/SS: -0.056376 ns, axi_rdata[118] to
                      u_fill1.u_macro/wd_in[118]; hold/func/FF: -0.003313 ns

Clock slew. The beat registers of the fill buffer stand in the fill region,
which keeps other cells out, so the builder's leaf buffer was legalized at the
region's west edge, 47 um from its 40 registers. Buffers and inverters whose
loads all stand in one group now join that group at the middle of their
loads, after the tree and after each repair before routing (58 buffers at
the top, none in the bank).

Electrical. All four pins lie on one net behind the inverter of
``test_mode``, 122 um long with 31 fF. Case analysis holds it constant in
both modes, so the repairs and the flow's own report pass it by, while the
sign-off holds it to the slew limit. A first try, repairing the ports under
case analysis, buffered the port's own net and not the inverter's. The ECO
stage now lifts the case analysis, repairs the limits of the nets it shows,
routes them again and reads the constraints anew.

Slack. The setup and hold misses are the same ends: ``axi_rdata`` straight to
the fill SRAMs' write data, which the 480 ps input budget, the SRAM's 50 ps
setup and 50 ps hold with their 10% derate, and 35 ps of uncertainty leave a
window of about 280 ps between the slow corner's longest and the fast
corner's shortest delay. Hold buffers then cost setup on the same ends, and
the repair takes them back (RSZ-9930). A register between the pins and the
SRAMs, or a smaller AXI budget, is needed; the layout cannot close both.

.. list-table::
   :header-rows: 1

   * - Item
     - First routed top
     - With the groups and the ECO of constant nets
   * - Setup WNS, SS (flow)
     - -64.7 ps
     - -45.9 ps
   * - Setup WNS, SS (sign-off)
     - -56.4 ps
     - -39.3 ps
   * - Hold WNS, FF (sign-off)
     - -3.3 ps
     - -11.6 ps
   * - Clock pin slew, TT (sign-off)
     - 87.7 ps
     - 36.1 ps
   * - Slew limit misses (sign-off)
     - 4 pins
     - 4 pins; the ECO's repair of them came after this run

A further change then mended most of the slack. The fill region had spanned
the spine's whole height, so in the 81 um spine it left 17 um strips above and
below the fill SRAMs with no logic, which the project's channel check counts
as plain channels over 12 um, and kept the spine's registers of banks 1 and 3
and the port logic of cores 3 and 7 away from the AXI and fill paths. The
region now spans the SRAMs' height only. The flow's own figures went from
-45.9 ps to +0.4 ps of setup at SS, and hold at FF to +0.1 ps; the sign-off's
reading of that layout is run 008.

The top's IR drop was measured fed over all its M9 straps, which the
sign-off does without ``power.sources``; ``make l15-bumps`` writes the feed
points of a bump of each rail every 50 um for the configuration. The bank's
current enters the top's IR only as far as its Liberty states power, which
the sign-off notes. The deck run of the top found two markers inside bank 0,
which run 007 traces and mends; LVS passed.

The rebuilt top then stopped in global routing twice with four gcell edges
short, each a one-track jog on the edge row beside a core pin on the south
edge, and 100 rounds of the router did not clear them. With the core pins on
every third M7 track instead of every second (those of cores 3 and 7 within
the west half of their quarter), the route closed with no overflow.
