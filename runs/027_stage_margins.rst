==========================================
Run 027: stage margins from the gaps of 026
==========================================

Run 027 took each pre-route stage's setup margin as the margin it had plus
its mean gap over routed slack in run 026, in steps of 5 ps, separately for
each level (``flow/common/margins.tcl``, level table), and built both levels
again in a copy of the project at eight threads.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Stage
     - Bank, was
     - Bank, run 027
     - Top, was
     - Top, run 027
   * - placement
     - 40 ps
     - 65 ps
     - 40 ps
     - 80 ps
   * - clock tree
     - 50 ps
     - 70 ps
     - 50 ps
     - 85 ps
   * - global route
     - 10 ps
     - 0 ps
     - 10 ps
     - 40 ps

Bank, sign-off with ``--only parasitics,slack,electrical,power``: setup
+45.1 ps at SS (run 026: +36.3), hold +5.1 ps at FF (+2.9), 58.932 mW on the
workload (58.979 in release 1.1), cell area 4,367.8 um2 (4,397.4).
``preroute_slack`` on the bank:

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 16

   * - Stage
     - Mean
     - Most optimistic
     - Over 30 ps
   * - placement
     - +8.3 ps
     - +91.5 ps
     - 8
   * - clock tree
     - +4.4 ps
     - +25.8 ps
     - 0
   * - global route
     - -8.9 ps
     - +1.1 ps
     - 0

The clock tree and global route stages of the bank now meet the target; its
placement does not, led by eight register and clock gate enable endpoints
(worst ``u_mshr.g_entry[3].u_line_gate.u_cell/ENA``, +91.5 ps), whose capture
clocks the ideal clocks of placement take 28 ps later on average than the
routed tree.

The top could not reach the larger margins. Its clock tree stage ended at
-83.4 ps of setup against the margin, global routing at -135.8 ps, and the
routed stage at -70.8 ps before the ECO, whose first rounds reached
-63.5 ps; the run was stopped there. The top's stages already fell short of
the old margins (-10.5 ps at the clock tree in run 026), so a larger margin
only makes the repairs chase slack that they cannot buy, and the routed
result worse.

The bank's margins of run 027 were committed (883ff62) with the top's at
40, 50 and 10 ps, and taken back after run 028.
