=====================================================
Run 038: the fill SRAM u_fill0 facing west, ECO slew
=====================================================

In release 1.2 (run 037) the fill bus, from the read data pins of the fill
SRAMs to the spine fill registers, made 34 of the top's 200 worst routed
endpoints, and the stages before routing read them 81 to 205 ps better than
routed. All 34 run to the registers of banks 0 and 2, at the far end of the
spine: 21 from ``u_fill0`` and 13 from ``u_fill1``. Run 038 changed the
layout of the bus and the ECO's repair of limits, in four trials on copies
of the project (eight threads, the bank and the top's stages before the
floorplan unchanged unless stated), and then signed off the project once
with ``--record``.

Cause
=====

``u_fill0`` faced east (MY), into the 11 um channel between the fill SRAMs,
like ``u_fill1``. Its 256 read data wires therefore crossed the SRAM
westward on M6, the only east-west layer over it, in a band of 12.3 um
whose 180 tracks carried 145 to 164 of them, before the first repeater could
stand in the spine. The congestion map of release 1.2's global route
(``runs/images/038_congestion_before.png``) shows that band at 90 to 100% of
its tracks, the worst of the spine's east end.

A path of the bus that stayed among the worst in the first trial,
``u_fill0.u_macro/rd_out[160]`` to ``g_spine[0].u_spine.fill_data_n[160]``,
read +213.9 ps at global routing and +51.0 ps at sign-off. Its first two
stages were an ``INVx4`` (R) and an ``INVx3`` at global routing. The ECO's
repair of limits, which repairs slew to 80% of the limit on its own
extraction with the case analysis lifted, found the net over 256 ps, put a
``BUFx2`` (``load_slew19438``) on it and cut the driver to ``INVx1`` (SLVT):
the data path came out 172 ps longer than at global routing. That repair
found 144 nets of the top over 80% and changed 133 of them alike: a buffer,
and the driver cut to x1 (``INVx4`` to ``INVx1``, 29; ``BUFx3`` to
``BUFx2``, 26; ``INVx5`` to ``INVx1``, 13).

Trials
======

Each trial was signed off at the top with ``signoff run signoff/l15.toml
--only parasitics,slack,electrical -j 8`` and measured with ``make
own-check-preroute-slack``. The gap is each stage's slack less the routed
slack on the 200 worst routed endpoints (positive is optimistic).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Top
     - Run 037
     - A: ``u_fill0`` west
     - B: A, bus spaced
     - D: A, ECO slew 90%
   * - sign-off setup, hold
     - +40.1, +2.8 ps
     - +34.8, +5.2 ps
     - +15.7, +6.5 ps
     - +34.9, +4.5 ps
   * - cell area after global route
     - 9,116.2 um2
     - 9,115.6 um2
     - 9,218.4 um2
     - 9,115.6 um2
   * - fill bus endpoints among the 200
     - 34
     - 7
     - 0
     - 4
   * - gap at global route, mean / 90th / worst
     - +30.1 / +101.6 / +139.2 ps
     - +19.7 / +55.3 / +162.9 ps
     - +18.0 / +54.1 / +137.7 ps
     - +13.4 / +44.3 / +156.5 ps
   * - endpoints over 30 ps at placement, tree, global route
     - 130, 63, 72
     - 164, 76, 85
     - 170, 74, 89
     - 158, 62, 73

* **A**, ``u_fill0`` turned to face west (R0), toward the spine fill
  registers. The bus fell from 34 to 7 of the 200 worst endpoints; the
  mean and 90th percentile gaps at global routing fell, the worst rose
  (the path above), and more endpoints stood over 30 ps at placement,
  where the partition class now leads (87 endpoints). Worst setup into
  ``u_fill0``'s pins, now reached across the SRAM from the channel: +216.8
  ps at sign-off (run 037: +171.8 ps). Its first build stopped in the final
  stage on two rings of wire that the ECO's incremental route left on a
  clock leaf near the SRAM's new pins (``clknet_leaf_34``); the router's
  own mending left one of them in place in a second build (trial C), so
  the fill stage now routes such nets again (``mend_rings``), which cleared
  both.
* **B**, A with the 1,654 nets of the bus and its repeaters at twice the
  layers' spacing (a non-default rule before global routing). No fill bus
  endpoint stayed among the 200 worst, but the global route stage ended at
  -16.4 ps with 1.1% more cell area, the spine's gcells over 80% of their
  east-west tracks rose from 3.4% to 8.9%
  (``runs/images/038_congestion_spaced.png``), and the top's worst paths
  became the AXI read data inputs into the read data slice (+15.7 ps). Not
  kept.
* **C**, A with the global route stage's slew margin at 20% instead of 10%.
  Global routing found 8 nets over it, and the ECO still 123 (A: 144): the
  estimate does not see these nets' slew. Its final stage stopped on the
  ring of wire above; not signed off, not kept.
* **D**, A with the ECO repairing slew to 90% of the limit instead of 80%.
  The flow's extraction reads capacitance 5 to 7% above the sign-off's
  (release 1.2). The ECO then changed 39 nets of the top and none of the bank, the sign-off's
  electrical limits passed at both levels, and the bank signed off at
  +35.7 ps and +4.2 ps as in run 037. Kept.

Record
======

Commits e1dc312 to 59bf060 put A and D into the project, with the fill
stage's routing of rings (``mend_rings``; the record's ECO left none). ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` then signed off both levels::

    SIGNOFF PASS l15_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS l15: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and the figures went into ``runs/signoff.csv`` (commit cc4a99e). The bank's
equal run 037's. The own checks ``wire_cap`` and ``preroute_slack`` failed
as before; the other seven passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top
     - Run 037
     - Run 038
   * - sign-off setup at SS, hold at FF
     - +40.1 ps, +2.8 ps
     - +34.9 ps, +4.5 ps
   * - flow's final stage against sign-off, setup and hold
     - 29.4 ps below, 5.4 ps above
     - 24.2 ps below, 4.2 ps below
   * - cell area, power at TT
     - 9,122.8 um2, 271.65 mW
     - 9,119.1 um2, 271.75 mW
   * - flat setup at SS, hold at FF
     - +35.7 ps, +4.8 ps
     - +35.7 ps, +4.3 ps
   * - flat insertion and skew at SS; port skew at SS
     - 478.6 ps, 51.4 ps; 31.4 ps
     - 468.4 ps, 58.5 ps; 24.8 ps
   * - SLVT share
     - 7.3%
     - 7.5%
   * - ``wire_cap``
     - 76.4% of 18,570 nets
     - 77.8% of 19,199 nets
   * - ``preroute_slack`` worst at placement, tree, global route
     - +143.6, +172.9, +139.2 ps
     - +140.8, +206.1, +156.5 ps
   * - endpoints over 30 ps at placement, tree, global route
     - 130, 63, 72
     - 158, 62, 73
   * - mean and 90th percentile gap at global route
     - +30.1, +101.6 ps
     - +13.4, +44.3 ps
   * - fill bus endpoints among the 200 worst
     - 34
     - 4
   * - hold buffers (``make hold-census``)
     - 890
     - 1,090
   * - spine gcells over 80% of their east-west tracks
     - 3.4%
     - 5.1%

The fill bus no longer leads: 4 of its endpoints stay among the 200 worst,
with the largest gaps (+144.6 ps on the mean at global routing, most of it
in the data path), and the partition class leads by count (99 endpoints,
+29.4 ps). The congestion map (``doc/images/l15_spine_congestion.png``,
against ``runs/images/038_congestion_before.png``) shows the band of
``u_fill0``'s read data over the SRAM gone and the band of its write data and
``u_fill1``'s read data above it at 80 to 100%; the east end is drawn in
``doc/images/l15_east_end.png`` (before: ``runs/images/038_east_end_before.png``).

The top's hold buffers rose from 890 to 1,090, over the release's bound of
932 (10% above release 1.1's 848). 412 of them came in the global route
stage (run 037: 6), 283 on inputs, mostly from ``axi_rdata`` into the read
data slice, and 127 between registers: global routing opened at -6.0 ps of
hold at FF (run 037: +8.8 ps) and -56.4 ps of setup (run 037: -39.0 ps),
against +10.1 ps and +8.8 ps at the end of the tree stage; its log shows
four rounds of hold buffers (148, 43, 44 and 177). At the padded pins of
the AXI R channel the hold census gives a median capture minus launch
clock of 44.4 ps, against 37.1 ps in run 037.

A reading of the stage databases after the release (``openroad`` on the
tree and global route stages' netlists and fast-corner SPEF files, run 038's
build against run 037's) places the loss in the global route's estimate of
the east end's clock branches. In a session that repeats the stage's first
global route and estimate on the tree stage's database, the worst hold end
is ``axi_rdata[36]`` into ``u_fill_buf.r_skid_data[36]``, behind the
skid register's clock gate in the channel. Its late clock arrival less the
early arrival of ``u_regs.counter[30]``, the register whose clock the port
delays count from, is 39.5 ps after the tree in both runs, and 54.5 ps in
the global route stage's saved estimate against 45.8 ps in run 037: from the
tree to global routing
the skid register's clock grows by 29.9 ps (run 037: 26.1 ps) and the
reference's by 14.9 ps (run 037: 20.1 ps). Why the estimate prices the
channel's clock wires higher in the new layout, where the band over
``u_fill0`` that carries its write data and ``u_fill1``'s read data stands at
80 to 100% of its tracks, was not traced further.
