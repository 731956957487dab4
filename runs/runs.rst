====
Runs
====

Each row below is a run that decided something, with its record beside this
file; slacks are the sign-off's where it ran, else the flow's own reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - 001
     - ``l15_bank``
     - placement
     - +85.1 ps
     - 0
     - not repaired
     - not routed
     - not run
     - 228.96 x 88.02 um
   * - 001
     - ``l15``
     - placement
     - -67.4 ps
     - -2.26 ns
     - not repaired
     - not routed
     - not run
     - 478.66 x 228.15 um
   * - 002
     - ``l15_bank``
     - sign-off, timing and layout
     - +43.2 ps
     - 0
     - +10.3 ps
     - 0
     - 0 (deck), 0 (router)
     - 239.33 x 88.02 um
   * - 003
     - ``l15_bank``
     - sign-off, whole
     - +57.0 ps
     - 0
     - +9.1 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 004
     - ``l15``
     - clock tree
     - -211.1 ps
     - -39.5 ns
     - +1.7 ps
     - not routed
     - not run
     - 475.20 x 228.15 um
   * - 005
     - ``l15``
     - global route
     - -83.0 ps
     - -5.72 ns
     - +1.3 ps
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 006
     - ``l15``
     - sign-off, timing, layout and decks
     - -39.3 ps
     - -0.57 ns
     - -11.6 ps
     - 0
     - 2 (M4.S.2, in the bank), 0 (router)
     - 475.20 x 257.04 um
   * - 007
     - ``l15_bank``
     - sign-off, whole, PASS
     - +62.2 ps
     - 0
     - +9.7 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 008
     - ``l15``
     - sign-off, whole
     - +18.3 ps
     - 0
     - -7.2 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 008
     - ``l15``
     - sign-off slack after the hold ECO
     - -0.2 ps
     - -0.2 ps
     - -2.0 ps
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 009
     - ``l15``
     - sign-off, whole
     - +8.3 ps
     - 0
     - +7.7 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 010
     - ``l15_bank``
     - sign-off, whole, PASS, final RTL
     - +62.2 ps
     - 0
     - +9.7 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 010
     - ``l15``
     - sign-off, whole, PASS
     - +11.8 ps
     - 0
     - +6.6 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 011
     - both
     - routed again, extraction only, layer table fitted
     - as 010
     - 0
     - as 010
     - 0
     - not run
     - as 010
   * - 012
     - ``l15``
     - routed, fitted table, no stage margins
     - -4.1 ps (check)
     - not kept
     - not run
     - 0
     - 0 (router)
     - 475.20 x 257.04 um
   * - 013
     - ``l15``
     - stopped at fill, 25 router markers
     - not reached
     -
     -
     - 0
     - 25 (router)
     - 475.20 x 257.04 um
   * - 014
     - ``l15``
     - routed, clock gate latency
     - +6.8 ps (flow)
     - 0
     - +5.3 ps (flow)
     - 0
     - 0 (router)
     - 475.20 x 257.04 um
   * - 015
     - ``l15``
     - routed, new east end, timing groups of the sign-off
     - pass
     - 0
     - pass
     - 0
     - 0 (router)
     - 475.20 x 257.04 um
   * - 016
     - ``l15``
     - routed, tree margin 30 ps
     - -4.6 ps (flow)
     -
     - +5.3 ps (flow)
     - 0
     - 0 (router)
     - 475.20 x 257.04 um
   * - 017
     - ``l15_bank``
     - sign-off, whole, PASS, clean clone
     - +54.2 ps
     - 0
     - +11.0 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 017
     - ``l15``
     - sign-off, whole, PASS, same build
     - +4.1 ps
     - 0
     - +2.5 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 018
     - ``l15_bank``
     - sign-off, whole, release bars, PASS, one commit
     - +54.2 ps
     - 0
     - +11.0 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 018
     - ``l15``
     - sign-off, whole, release bars, PASS, one commit
     - +4.1 ps
     - 0
     - +2.5 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 019
     - ``l15``
     - sign-off, whole, PASS, fill SRAM clocks moved up
     - +18.2 ps
     - 0
     - +4.1 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 020
     - ``l15_bank``
     - release 1.0, sign-off whole, release bars, PASS
     - +54.2 ps
     - 0
     - +11.0 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 020
     - ``l15``
     - release 1.0, sign-off whole, release bars, PASS
     - +18.2 ps
     - 0
     - +4.1 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 021
     - ``l15_bank``
     - final, flow only, hold buffers 3,253 to 824
     - +31.1 ps
     - 0
     - +6.5 ps
     - 0
     - 0 (router)
     - 227.23 x 88.02 um
   * - 021
     - ``l15``
     - final, flow only, hold buffers 14,651 to 768
     - +9.5 ps
     - 0
     - +8.9 ps
     - 0
     - 0 (router)
     - 475.20 x 257.04 um
   * - 022
     - ``l15_bank``
     - sign-off, whole, record, PASS
     - +41.3 ps
     - 0
     - +2.7 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 022
     - ``l15``
     - sign-off, whole, record, FAIL on port skew (53.0 ps)
     - +37.0 ps
     - 0
     - +5.4 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 023
     - ``l15_bank``
     - sign-off, whole, record, PASS
     - +41.3 ps
     - 0
     - +2.7 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 023
     - ``l15``
     - sign-off, whole, record, PASS, tree evened out
     - +47.1 ps
     - 0
     - +4.1 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 024
     - ``l15_bank``
     - release 1.1, sign-off whole, release bars, PASS
     - +41.3 ps
     - 0
     - +2.7 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 024
     - ``l15``
     - release 1.1, sign-off whole, release bars, PASS
     - +47.1 ps
     - 0
     - +4.1 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 025
     - ``l15_bank``
     - crowding-fitted table, sign-off timing
     - +36.3 ps
     - 0
     - +2.9 ps
     - 0
     - not run
     - 227.23 x 88.02 um
   * - 025
     - ``l15``
     - crowding-fitted table, ECO missed after hold repair
     - -59.5 ps
     - not read
     - +3.7 ps
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 026
     - ``l15``
     - ECO judges setup after hold repair
     - +29.7 ps
     - 0
     - +4.5 ps
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 027
     - ``l15_bank``
     - derived stage margins, sign-off timing
     - +45.1 ps
     - 0
     - +5.1 ps
     - 0
     - not run
     - 227.23 x 88.02 um
   * - 027
     - ``l15``
     - derived stage margins, stopped in the ECO
     - -63.5 ps (flow)
     - not read
     - not read
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 028
     - ``l15``
     - on run 027's bank, ECO
     - -231.8 ps (flow)
     - not read
     - +5.2 ps (flow)
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 029
     - ``l15``
     - higher repair price, sign-off timing
     - +35.0 ps
     - 0
     - +3.7 ps
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 030
     - ``l15``
     - global route stage on run 026's tree, release 1.1 table
     - -57.9 ps (flow)
     - not read
     - not read
     - 0
     - not routed
     - 475.20 x 257.04 um
   * - 031
     - ``l15``
     - 150 um longest wire, stopped after global route
     - -102.1 ps (flow)
     - not read
     - +4.8 ps (flow)
     - 0
     - not routed
     - 475.20 x 257.04 um
   * - 032
     - ``l15``
     - setup repair's hold buffers taken out, sign-off timing
     - +31.1 ps
     - 0
     - +1.9 ps
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 033
     - ``l15_bank``
     - release 1.1 table, sign-off timing
     - +35.7 ps
     - 0
     - +4.2 ps
     - 0
     - not run
     - 227.23 x 88.02 um
   * - 033
     - ``l15``
     - release 1.1 table, sign-off timing
     - +40.1 ps
     - 0
     - +2.8 ps
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 034
     - ``l15``
     - fitted table after global routing only
     - +5.5 ps (flow)
     - not read
     - +5.5 ps (flow)
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 035
     - ``l15``
     - as 034, setup repair's hold buffers out, stopped at global route
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 475.20 x 257.04 um
   * - 036
     - ``l15_bank``
     - record run, sign-off whole, PASS
     - +35.7 ps
     - 0
     - +4.2 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 036
     - ``l15``
     - record run, sign-off whole, PASS
     - +40.1 ps
     - 0
     - +2.8 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 037
     - ``l15_bank``
     - release 1.2, sign-off whole, release bars, PASS
     - +35.7 ps
     - 0
     - +4.2 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 037
     - ``l15``
     - release 1.2, sign-off whole, release bars, PASS
     - +40.1 ps
     - 0
     - +2.8 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 038
     - ``l15``
     - trial A, ``u_fill0`` facing west, sign-off of parasitics, slack and limits, PASS
     - +34.8 ps
     - 0
     - +5.2 ps
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 038
     - ``l15``
     - trial B, A with the fill bus at twice the spacing, same sign-off, PASS
     - +15.7 ps
     - 0
     - +6.5 ps
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 038
     - ``l15``
     - trial C, A with slew margin 20% at global route, stopped in the final stage
     -
     -
     -
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 038
     - ``l15``
     - trial D, A with the ECO's slew at 90%, same sign-off, PASS
     - +34.9 ps
     - 0
     - +4.5 ps
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 038
     - ``l15_bank``
     - record run, sign-off whole, PASS
     - +35.7 ps
     - 0
     - +4.2 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 038
     - ``l15``
     - record run, sign-off whole, PASS
     - +34.9 ps
     - 0
     - +4.5 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 039
     - ``l15_bank``
     - release 1.2.1, sign-off whole, release bars, PASS
     - +35.7 ps
     - 0
     - +4.2 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 039
     - ``l15``
     - release 1.2.1, sign-off whole, release bars, PASS
     - +34.9 ps
     - 0
     - +4.5 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 040
     - ``l15``
     - trial T3, partition pins plus the view's tree, sign-off of parasitics, slack and limits, PASS
     - +43.3 ps
     - 0
     - +4.2 ps
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 040
     - ``l15_bank``
     - trial T5, new arrivals on every register, same sign-off, FAIL
     - -128.0 ps
     - -28.87 ns
     - +5.0 ps
     - 0
     - not run
     - 227.23 x 88.02 um
   * - 040
     - ``l15``
     - trial T6, register pins unset after the tree, stopped in the final stage on two rings of wire
     -
     -
     -
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 040
     - ``l15_bank``
     - record run, sign-off whole, PASS
     - +60.4 ps
     - 0
     - +5.0 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 040
     - ``l15``
     - record run, sign-off whole, PASS
     - +47.2 ps
     - 0
     - +6.4 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 041
     - ``l15_bank``
     - release 1.2.2, sign-off whole, release bars, PASS
     - +60.4 ps
     - 0
     - +5.0 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 041
     - ``l15``
     - release 1.2.2, sign-off whole, release bars, PASS
     - +47.2 ps
     - 0
     - +6.4 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 042
     - ``l15``
     - before: release 1.2.2's sources at four threads, sign-off of parasitics and slack, PASS; no path from a reset pin reported
     - +47.2 ps
     - 0
     - +6.4 ps
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 042
     - ``l15``
     - after: reset pins bounded to the gated outputs, clear arcs on, sign-off of parasitics, slack and limits, PASS
     - +32.6 ps
     - 0
     - +5.3 ps
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 043
     - ``l15_bank``
     - record run, sign-off whole, PASS; figures not kept
     - +60.4 ps
     - 0
     - +5.0 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 043
     - ``l15``
     - record run, sign-off whole, FAIL on port skew (51.3 ps against 45.45 ps)
     - +32.6 ps
     - 0
     - +5.3 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 044
     - ``l15``
     - trial, SRAM clock drivers sized up, sign-off of parasitics, slack, clocks and limits, PASS
     - +33.8 ps
     - 0
     - +6.6 ps
     - 0
     - not run
     - 475.20 x 257.04 um
   * - 045
     - ``l15_bank``
     - record run, sign-off whole, PASS
     - +60.4 ps
     - 0
     - +5.0 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 045
     - ``l15``
     - record run, sign-off whole, PASS
     - +33.8 ps
     - 0
     - +6.6 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
   * - 046
     - ``l15_bank``
     - release 1.2.3, sign-off whole, release bars, PASS
     - +60.4 ps
     - 0
     - +5.0 ps
     - 0
     - 0 (deck), 0 (router)
     - 227.23 x 88.02 um
   * - 046
     - ``l15``
     - release 1.2.3, sign-off whole, release bars, PASS
     - +33.8 ps
     - 0
     - +6.6 ps
     - 0
     - 0 (deck), 0 (router)
     - 475.20 x 257.04 um
