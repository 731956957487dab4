==================================================
Run 008: whole sign-off of the top, and a hold ECO
==================================================

The top of run 006, with the fill region over the SRAMs' height only and the
core pins on every third M7 track, went through the whole sign-off
(``-j 8``, 41 minutes), beside the bank's passing run 007::

    SIGNOFF FAIL l15 (not signed off): 24 passed; failed: structure,
    crossings, clocks, electrical, record; open: slack

DRC (250 of 1,248 windows), LVS, routing, placement, grid, IR (1.86% of the
2.4% share, with the banks' own power), levels and goals passed. Of the
failures, ``clocks`` and ``electrical`` fail only on their pending rows, under
which nothing fails any more. ``structure`` lists constant AXI outputs and
unread ``pwdata`` bits, and ``crossings`` the reset and APB synchronizers with
no ``[[crossing]]`` entry; both ask for entries in the configuration, not for
a change of the layout. ``record`` needs the top's row in
``runs/signoff.csv``.

Slack was the one layout item. Setup met at every corner (+18.3 ps at SS),
and hold at FF missed by 7.2 ps on 54 ends, all from ``axi_rdata`` into
``u_fill1``'s write data. The flow's own extraction read the same layout at
+0.4 ps of setup and +0.1 ps of hold, so its ECO rounds had taken back every
hold cure that cost setup (RCX-0912). The ECO stage now cures the hold ends
that the rounds leave on their own, and lets them take setup below its
margin. Its 1,261 hold buffers moved the sign-off's figures as follows
(``--only slack,electrical,clocks``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO rounds only
     - With the hold pass
   * - Setup WNS, SS
     - +18.3 ps
     - -0.2 ps (1 end)
   * - Hold WNS, FF
     - -7.2 ps (54 ends)
     - -2.0 ps (24 ends)
   * - Setup WNS, SS (flow)
     - +0.4 ps
     - -18.1 ps
   * - Clock latency, mean of the top's registers, SS
     - 420 ps
     - 420 ps
   * - Clock skew, port skew, clock pin slew
     - 30 ps, 16 ps, 34 ps
     - unchanged

These ends sit in a window. The 480 ps input budget, the SRAM's 50 ps setup
and 50 ps hold with the 10% derate, and 35 ps of uncertainty leave about
280 ps between the slow corner's longest and the fast corner's shortest delay
of one path, and the paths through the AXI input buffers to both fill SRAMs
use nearly all of it. Three attempts (the routed repair's rounds, this hold
pass, and the earlier placement changes of runs 005 and 006) brought the sum
of the two misses from 60 ps to about 2 ps but not below zero. A register
between ``axi_rdata`` and the fill SRAMs' write data, or a smaller AXI input
budget, closes it; both are outside the layout.

Not checked here: flat timing across both levels and the project's own clock
report from the corner pin, which need the whole run's outputs of this last
layout. The deck checks a fifth of the top's windows.
