=====================================================
Run 012: fitted table, checks on the flow's estimates
=====================================================

Both levels were built with the fitted layer table of run 011, with each
pre-route stage writing its own estimate (``3_4_place_detail.spef``,
``4_1_clock_tree_slow.spef``, ``5_1_global_route_slow.spef`` and the global
route's lengths), and with the checks reading those estimates. The stage
margins were set to nothing and, before the tree, the top's partition clock
pins were given 196 ps less ideal latency than its registers, the insertion
of the bank's routed timing view. Extraction by the sign-off
(``--only parasitics``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011
     - Run 012
   * - Nets within 15% after global routing, ``l15_bank``
     - 36.9%
     - 65.3%
   * - Nets within 15% after global routing, ``l15``
     - 41.2%
     - 76.2%
   * - Most optimistic of 200, bank placement / tree / global route
     - +80.4 / +57.9 ps / not checked
     - +34.9 / +5.5 / -2.8 ps
   * - Most optimistic of 200, top placement / tree / global route
     - +293.5 / +121.4 ps / not checked
     - +297.3 / +260.6 / +37.5 ps
   * - Worst routed endpoint in the check's session, top
     - not kept
     - -4.1 ps

On the bank the placement gap split into +37 ps from the capture clock
(ideal against a routed tree that clocks the worst endpoints early), -24 ps
of clock pessimism removal, and -15 ps (registers) or +9 ps (SRAM pins) of
data path. Every one of the top's 200 worst endpoints ran from ``axi_rdata``
into the read data slice. Its capture registers were clocked 50 ps ahead of
the mean of the port registers that the input delay counts from, so with the
minimum input delay of 0 the routed path carried eight hold buffers, 270 ps
at the slow corner, that no stage before global routing holds. The tree
stage had stopped its hold repair at the buffer cap (10,392 buffers, hold
-81 ps into the partitions), and global routing added 9,695 more.

With no margin the top's routed setup fell below zero, so the global route
margin came back (run 013).
