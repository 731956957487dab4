=====================================================
Run 026: setup judged again after the ECO's hold repair
=====================================================

Run 026 is run 025 with commit e650c74, which has the ECO extract the whole
level after its hold repair and repair setup and limits once more where they
miss. Only the ECO and the stages after it ran again; the stages before it
and the bank are those of run 025. Sign-off with ``--only
parasitics,slack,electrical`` at the top.

* The ECO found setup at -114.3 ps after the hold repair, as in run 025, and
  two more rounds ended it at +15.6 ps, hold at +5.1 ps.
* Sign-off, top: setup +29.7 ps at SS, hold +4.5 ps at FF, electrical
  limits passed. Bank (run 025): +36.3 ps and +2.9 ps.
* ``wire_cap``: bank 72.7%, top 78.4%.
* Cell area: bank 4,397.4 um2, top 9,141.7 um2.

``preroute_slack`` on run 026, the gap of each pre-route stage over routed
slack on the 200 worst routed endpoints (mean, most optimistic, endpoints over
30 ps):

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 18 14

   * - Level
     - Stage
     - Mean
     - Most optimistic
     - Over 30 ps
   * - bank
     - placement
     - +26.4 ps
     - +121.2 ps
     - 43
   * - bank
     - clock tree
     - +23.9 ps
     - +40.9 ps
     - 33
   * - bank
     - global route
     - -15.4 ps
     - -1.8 ps
     - 0
   * - top
     - placement
     - +41.5 ps
     - +262.5 ps
     - 133
   * - top
     - clock tree
     - +36.3 ps
     - +247.4 ps
     - 83
   * - top
     - global route
     - +29.6 ps
     - +183.6 ps
     - 68

By class at the top's global route stage the fill bus (24 SRAM-class
endpoints) leads with a mean gap of +120.8 ps, of which +140.7 ps is in the
data path; the 25 register-class endpoints follow at +26.5 ps and the 90
partition-class ones at +22.2 ps. The worst endpoint at every top stage is
``g_spine[1].u_spine.ctl_draw_done[1]``.

One fill bus path, ``u_fill0.u_macro/rd_out[12]`` to
``g_spine[0].u_spine.fill_data_n[12]``, timed at global routing with the
flow's estimate and routed with the sign-off's extraction, shows where its
158 ps of data path gap arise:

* the first wire, from the SRAM pin to its first buffer, 29.0 fF estimated
  and 33.5 fF extracted, costs 35 ps more routed;
* the ECO's repair of limits with the case analysis lifted (248 buffers at
  the top, against 94 in release 1.1) put a buffer into the path's last long
  net and sized its driver from ``INVx3`` down to ``INVx1``: 130 ps, on a
  path that still met setup by 39.7 ps routed.

So the top's gap at global routing is in part not an estimate's error but
slack that the routed stages spend on limits. The routed repairs see 158
pins at or over their limits at the first extraction of detailed routing
(release 1.1: 17), since the estimate after global routing now prices
crowded wires higher and the global route stage repairs 134 slew
violations that release 1.1's did not see, but the fitted table prices lone
wires lower than before.

Each setup repair's hold cells were moved onto ``BUFx2``: 15, 6 and 0 in the
bank's placement, tree and global route stages, and 17, 152 and 2 at the top.
