=====================================================
Run 002: first routed bank and its static IR drop
=====================================================

The bank (16 miss-status entries) was taken through the new stages: clock
tree, repair at the slow and fast corners in one session, global and
detailed routing, ECO, fill and the final database. The sign-off's timing
and layout groups then ran on it. Every check passed but ``ir``::

    FAIL  ir   0 of 2 items passed
      fail drop/VDD: 0.89986 % (at most 0.6), 6.3 mV at u_tag3.u_macro
      fail drop/VSS: 0.89671 % (at most 0.6), 6.28 mV at u_tag3.u_macro

The four tag SRAMs were the worst points, and the next was a standard cell at
0.31%. The sign-off draws each SRAM's 1 mW at one point in its middle. A tag
SRAM is 14.6 by 6 um, so the core grid met it with five M5 straps and a single
M6 strap of each net, and the current segments show up to 1.3 mA through one
V5 via beside the injection point. The data SRAMs, at 5 mW each but 84 um
tall, are crossed by fifteen M6 straps and were not the limit.

Two changes followed, each measured by ``--only power,ir``.

* A macro grid of its own for the tag SRAMs, with M5 straps every 1.08 um
  that reach the M6 straps crossing them. The drop fell to 0.69%, and the
  currents showed the M6 strap that crosses the SRAM's pins carrying it all,
  since the next one of each net lies below the pin rows.
* The partition's M6 straps at 2.7 um instead of 5.4 um, so that two or more
  of each net cross every tag SRAM. This also doubles the partition's supply
  pins for the top (32 a net).

.. list-table::
   :header-rows: 1

   * - Grid
     - Static drop VDD
     - Worst point
   * - Core straps only, M6 at 5.4 um
     - 0.900%
     - ``u_tag3``
   * - Tag SRAM grid, M6 at 5.4 um
     - 0.693%
     - ``u_tag1``
   * - Tag SRAM grid, M6 at 2.7 um
     - 0.464%
     - ``u_tag1``

A fault of the flow was found on the way. Reopening a routed stage and calling
``extract_parasitics`` gave the timer no wires at all (LPN-0014), so the first
final report read +117 ps setup and -13.6 ps hold at the fast corner with
clock latencies 60 ps short. The sign-off read +43 ps and +10 ps. The final
stage now writes the SPEF and reads it back, and the routed stages extract
with ``-for_timing``; their reports then agree with the sign-off within 8 ps.

The RTL moved to 13 entries while this run was made; the figures of run 003
are of that netlist.
