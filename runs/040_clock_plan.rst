===================================================
Run 040: the clock plan before the tree, hold order
===================================================

Release 1.2.1 (run 039) missed the bound on the top's hold buffers (1,090
against 932) and both correlation targets. Run 040 read the placed stages
of run 038 against its routed layout, found three faults in how the stages
before the tree time their clocks and one in the order of the repairs at
global routing, tried fixes on copies of the project, and signed off the
project once with ``--record``.

Each trial built both levels from run 038's build at eight threads and
signed off with ``signoff run ... --only parasitics,slack,electrical -j 8``
(the bank where it changed, then the top), ``make hold-census`` and ``make
own-check-preroute-slack``. The gap is a stage's slack less the routed slack
on the 200 worst routed endpoints (positive is optimistic).

Causes
======

**The plan's arrivals had drifted.** Before the tree the clocks are ideal,
with the arrivals of ``flow/common/margins.tcl``, measured on the routed
trees of runs 012 and 013. Run 038's routed trees give, at SS midway between
early and late (``openroad`` on the sign-off's netlists and SPEF files):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Sinks
     - Bank, plan
     - Bank, run 038
     - Top, plan
     - Top, run 038
   * - registers behind a clock gate
     - 190 ps
     - 184.4 ps (2,201)
     - 475 ps
     - 413.2 ps (12,954)
   * - other registers
     - 190 ps
     - 177.7 ps (4,670)
     - 475 ps
     - 405.3 ps (2,161)
   * - clock gates' clock pins
     - 130 ps
     - 119.5 ps (26)
     - 395 ps
     - 347.9 ps (84)
   * - partitions' clock pins
     -
     -
     - 270 ps
     - 231.1 ps (4)
   * - SRAM clock pins
     - 190 ps
     - 175.9 ps (8)
     - 475 ps
     - 392.8 ps (2)

**A gate's latency reached its registers.** The constraints set the
registers' latency on the clock and the gates' on the gates' clock pins. Both
timers carry an ideal latency set on a pin to the sinks behind it, so every
register behind a gate took the gate's latency: at placement 12,954 of the
top's 15,115 registers stood at 395 ps and the other 2,161 at 475 ps, an
80 ps skew that the routed tree does not have (8 ps between the two means).

**A partition's own tree came off twice.** The bank's timing view holds its
tree as a clock tree path (177 ps late and 144 ps early at an ideal clock's
slew, slow view), and its output arcs hold the tree as well. For an ideal
clock, both timers take the latency at a partition's clock pin as the
latency to the partition's registers, and take the tree path off it: the
layout tool launched ``u_bank3/rsp_core[0]`` at 270 - 177 + 354 = 447 ps
where the routed top launches it at 616 ps. The plan meant 270 ps as the
arrival at the pin, so partition outputs were 170 ps early at placement.

**The check's timer hid the partitions at placement.** The own check
``preroute_slack`` times each stage with ``openroad``. That timer looks the
tree path up at the slew of the clock pin, which before the tree is the
unbuffered clock net's 4,059 ps, far past the view's table: it took 557 ps
off ``u_bank3/rsp_core[0]`` (the arc came out at -202.1 ps) and 431 ps off
the capture at the partitions' inputs. No path from a partition appeared at
placement (0 of the 99 partition endpoints among the 200 worst; 90 at the
tree stage). With the pins' slew assigned the ideal clock's (0 ps), the two
timers gave the same slack from ``u_bank3/rsp_core[0]`` (+224.1 and +223.8
ps with the old plan; +75.1 and +74.9 ps with the new) and
``u_bank3/rsp_core[1]`` (+120.8 and +120.5 ps), and into the partition's
inputs within 7.4 ps (``req_line[4]``, +54.6 and +47.2 ps, old plan;
``req_line[26]``, +103.3 and +99.9 ps, new plan), where the two timers'
setup times differ. These five paths are all that was compared; the check's
broken case is a bank-level case and does not drive this part of the
session.

**The setup repair padded the stage's own hold misses at global routing.**
Run 038's top opened global routing at -6.0 ps of hold at FF on 170 ends.
The setup repair's own hold pass, which takes any buffer, put 148, 43 and
44 buffers on them before the flow's hold repair added 177.

The input ports' hold buffers stay: at ``axi_rdata[67]`` the reference
register of the port delays (``u_fill_deliver.rest_q[9]``) has its clock at
246.6 ps at FF and the capture register ``u_fill_buf.r_data[67]`` at
287.8 ps, so the port's path needs about 32 ps; it has 110 ps of buffers and
58.1 ps of hold slack as routed, and the setup of that path (+34.9 ps) was
the top's worst in run 038.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Trial
     - Bank setup, hold
     - Top setup, hold
     - Hold buffers, bank / top
     - Top gap worst at placement, tree, global route (over 30 ps)
   * - run 038
     - +35.7, +4.2 ps
     - +34.9, +4.5 ps
     - 827 / 1,090
     - +140.8, +206.1, +156.5 ps (158, 62, 73)
   * - T1: global route hold margin 0 ps
     - +34.7, +3.7 ps
     - +25.2, +6.3 ps
     - 829 / 1,164
     - +143.4, +186.1, +174.7 ps (166, 39, 75)
   * - T2: tree hold margin 25 ps
     - +37.2, +7.1 ps
     - +36.8, +3.0 ps
     - 2,383 / 5,297
     - +168.3, +192.5, +155.0 ps (179, 32, 40)
   * - T3: partition pins plus the view's tree, check's slew
     - unchanged
     - +43.3, +4.2 ps
     - 827 / 1,104
     - +163.6, +188.1, +178.8 ps (171, 67, 48)
   * - T4: hold repair before the setup repair at global routing
     - +39.0, +3.4 ps
     - +44.5, +4.7 ps
     - 799 / 973
     - not kept
   * - T5: T3 with the new arrivals on every register
     - -128.0 ps, +5.0 ps
     - not timed
     - 
     - 
   * - T6: T5 with the register pins unset after the tree
     - not signed off
     - final stopped
     - 
     - 
   * - T7: T6 with T4
     - +60.4, +5.0 ps
     - +47.2, +6.4 ps
     - 907 / 1,049
     - +188.4, +198.2, +156.8 ps (97, 43, 45)

* **T1 and T2** moved hold margins; they were tried before the causes above
  were found, to see whether the global route stage's padding came from the
  margins. T1 left the routed stages to pad what global routing had padded
  and gave more buffers; T2 padded five times as many ends at the tree.
  Neither was kept.
* **T3** gave the partitions' clock pins the top's share plus the view's
  tree, late and early, and timed the check's placed top at the ideal slew.
  The bank did not change. Paths from the partitions appeared at placement
  (launch part of the partition class's gap -221.2 ps to -45.4 ps).
* **T4**, run alone, showed that the global route stage's four rounds of
  hold buffers end when the flow's hold repair runs first (the tree and the
  bank changed with it, so its counts are not the fix's alone).
* **T5** put the new arrivals on every register's clock pin; the second
  reading of the constraints after the tree unset only the gates' and
  partitions' latencies, so every register stayed ideal through the tree
  stage's repairs, which padded the bank's request inputs with five hold
  buffers each (up to 450 ps at SS): -128.0 ps at sign-off.
* **T6** unset the register pins too. Its top stopped in the final stage on
  two rings of wire on clock leaves (``clknet_leaf_12`` and
  ``clknet_leaf_33``) that the fill stage's routing of rings did not clear.
  Not signed off; the rings remain a weakness of the fill stage.
* **T7** is T6 with T4. A second build from a fresh copy of run 038's build
  gave the same figures. Kept.

With T7 the bank's pre-route gap falls to +32.8 ps at placement (5
endpoints over 30 ps, against 24), -7.4 ps after the tree and -5.1 ps after
global routing. The top's mean gap falls from +49.1 and +20.6 ps to +38.9
and +17.2 ps at placement and the tree, and rises from +13.4 to +16.8 ps at
global routing; its worst stays: the fill bus leads again (27
endpoints, +128.0 ps on the mean at placement), the partition class follows
(109 endpoints, +28.5 ps). The bank's hold buffers rise from 827 to 907
(SRAM pins 336 to 446, input ports 384 to 445), one over its bound of 906.

Record
======

Commits 7aaeccd, 14a337c and be86443 put T7 into the project. ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` then signed off both levels::

    SIGNOFF PASS l15_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS l15: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the figures of T7, which went into ``runs/signoff.csv`` (commit
4099475). The own checks ``wire_cap`` and ``preroute_slack`` failed as
before; the other seven passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 038
     - Run 040
   * - bank setup at SS, hold at FF
     - +35.7 ps, +4.2 ps
     - +60.4 ps, +5.0 ps
   * - top setup at SS, hold at FF
     - +34.9 ps, +4.5 ps
     - +47.2 ps, +6.4 ps
   * - bank cell area, power at TT
     - 4,387.1 um2, 58.974 mW
     - 4,396.5 um2, 58.934 mW
   * - top cell area, power at TT
     - 9,119.1 um2, 271.75 mW
     - 9,133.1 um2, 272.04 mW
   * - flat setup at SS, hold at FF
     - +35.7 ps, +4.3 ps
     - +47.4 ps, +4.1 ps
   * - flat insertion and skew at SS; top port skew at SS
     - 468.4 ps, 58.5 ps; 24.8 ps
     - 481.1 ps, 53.3 ps; 26.7 ps
   * - SLVT share at the top
     - 7.5%
     - 7.8%
   * - ``wire_cap``, bank and top
     - 66.7%, 77.8%
     - 65.1%, 78.1%
   * - ``preroute_slack`` bank, worst at placement, tree, global route
     - +117.1, +25.1, -15.2 ps (24, 0, 0 over)
     - +32.8, -7.4, -5.1 ps (5, 0, 0 over)
   * - ``preroute_slack`` top, worst at placement, tree, global route
     - +140.8, +206.1, +156.5 ps (158, 62, 73 over)
     - +188.4, +198.2, +156.8 ps (97, 43, 45 over)
   * - top mean gap at placement, tree, global route
     - +49.1, +20.6, +13.4 ps
     - +38.9, +17.2, +16.8 ps
   * - fill bus endpoints among the top's 200 worst
     - 4
     - 27
   * - hold buffers (``make hold-census``), bank and top
     - 827, 1,090
     - 907, 1,049
   * - top hold buffers by stage: tree, global route, route, ECO
     - 677, 412, 1, 0
     - 1,028, 1, 0, 20

The top's worst setup path now runs from a partition output
(``u_bank2/rsp_data[77]`` into ``u_rsp_net``'s port register). The fill
bus is back among the top's worst endpoints: the 80 ps by which the old
plan's gated spine fill registers stood ahead of the fill SRAMs at placement
had made the placement repair work on it, and the estimates still read the
bus's crowded wires too fast (+185.2 ps of data path on the mean at
placement). The top's input ports keep 443 hold buffers (run 038: 723),
the register-to-register class 293 (175) and the SRAM pins 311 (189).

Both correlation targets stay missed, and the hold buffers stay over their
bounds at both levels: the bank's by one buffer (907 against 906), the
top's by 117 (1,049 against 932).
