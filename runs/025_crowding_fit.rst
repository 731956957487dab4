=========================================================
Run 025: estimate error by cause, and the crowding fit
=========================================================

Run 025 splits the wire capacitance error of release 1.1 by cause, fits a
layer table with crowding factors to it, and builds both levels with that
table. It failed at the top's ECO.

The error of release 1.1, split by cause
========================================

``flow/setup/rc_error_split.py`` read run 024's build folder (release 1.1,
commit ebc602a at eight threads): the flow's estimate after global routing
(``5_1_global_route_slow.spef``), the sign-off's slow-corner extraction
(``SS.spef``), the routed DEF and the unit estimates of ``make layer-rc-fit``
on the global-route databases. It takes the nets that the check
``wire_cap`` compares (over 20 um by their global route, the same pins on
both sides). Each net's estimate over its extraction is the product of a
length part (the table's price of the global-route lengths over that of the
routed lengths, per layer) and a per-um part (the table's price of the routed
lengths over the extracted capacitance). The table's price here leaves the
crowding factors out (both at 1), so that the per-um part shows what crowding
does. Medians and percentiles are of the ratio; "in 15%" is the share of nets
whose ratio lies within 15% of 1.

.. list-table:: Bank, 3,686 nets
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Part
     - median
     - p10
     - p90
     - in 15%
   * - whole error (the flow's estimate)
     - 1.053
     - 0.860
     - 1.238
     - 67.2%
   * - length part
     - 1.041
     - 0.967
     - 1.123
     - 95.1%
   * - per-um part
     - 1.035
     - 0.804
     - 1.259
     - 60.9%

.. list-table:: Top, 18,588 nets
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Part
     - median
     - p10
     - p90
     - in 15%
   * - whole error (the flow's estimate)
     - 0.979
     - 0.839
     - 1.159
     - 77.2%
   * - length part
     - 1.034
     - 0.988
     - 1.099
     - 96.3%
   * - per-um part
     - 0.797
     - 0.683
     - 1.101
     - 31.9%

The lengths are not the cause: the global route gives each layer's length
within 15% for 95% and 96% of the nets. The per-um part is, and it follows
how crowded a net is. By fifths of the nets' coupling share in the
extraction (coupling capacitance over total), the per-um part's median falls
from 1.208 to 0.807 in the bank and from 1.091 to 0.694 at the top; its
correlation with the coupling share is +0.84 and +0.82. By fifths of the
share of each net's global route that the layout tool's estimate counts as
crowded, the median falls from 1.180 to 0.856 and from 1.094 to 0.712
(correlation +0.64 and +0.77). Inside one fifth the ratio still spreads by
about 20% from the 10th to the 90th percentile (bank, middle fifth by
coupling: 0.945 to 1.180), and the best fifth holds 86.7% of its nets within
15% of 1. A table that prices each layer by the crowding of its global route
cannot do better than that spread.

The top's fill bus, the 1,115 nets into the D pins of the spine fill
registers, at placement and after global routing (same pins only):

.. list-table:: Fill bus, estimate over extraction
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Estimate
     - median
     - p10
     - p90
     - in 15%
   * - placement, capacitance (880 nets)
     - 0.807
     - 0.700
     - 1.224
     - 28.6%
   * - placement, resistance times capacitance
     - 0.705
     - 0.433
     - 1.163
     - 23.4%
   * - global route, capacitance (1,101 nets)
     - 0.883
     - 0.784
     - 1.115
     - 55.4%
   * - global route, resistance times capacitance
     - 0.856
     - 0.604
     - 1.201
     - 38.1%

Coupling makes 61% of the bus's extracted capacitance on the median (34% to
69% from the 10th to the 90th percentile): the bus runs as a dense bundle
through the spine. Its wires read 19% light at placement and 12% light after
global routing, and the product of resistance and capacitance, which orders
the wire delay, 30% and 14% light.

The layout tool's own crowding factors
======================================

An estimate after global routing with a layer's factors set to (1, 0) and to
(0, 1) gave two parts whose sum equals the estimate with (1, 1) to within
1e-5 on every net, and the estimate without factors equals 0.682 times the
first plus 1.636 times the second (bank, M5, 2,227 nets over 5 fF, the
ratio within 1e-5). So every table before this one priced crowding with the
tool's own factors. A layer keeps its factors until they are set again: an
estimate after setting (0, 1) and then setting the layer once more without
factors still gave the (0, 1) result.

The fit
=======

``make layer-rc-fit RC_SOURCE='run 024, the release run of 1.1'`` fitted a
lone and a crowded capacitance per layer over 19,968 signal nets of both
levels. On the same run, which it was fitted to, it brought 72.0% of the
bank's nets within 15% (the tool's factors with the old values: 68.1%) and
77.1% of the top's (78.6%); the sample of the fit differs a little from the
check's.

Run 025
=======

Commits 7b73848 to c7fe49a (the fitted table, the older extraction engine,
the hold buffers of setup repair moved onto the list), built in place from
run 024's build folder at eight threads; sign-off with ``--only
parasitics,slack`` at each level.

* ``wire_cap``, measured on run 025: bank 72.7% (release 1.1: 67.2%), top
  78.4% (77.2%).
* Bank: setup +36.3 ps at SS, hold +2.9 ps at FF.
* Top: setup -59.5 ps at SS, hold +3.7 ps at FF. The flow's ECO ended at
  -114.3 ps: its first rounds reached +7.5 ps, and then the hold repair's
  incremental route took a net of ``u_axi_ar`` the long way round
  (``_46301_``, 44 fF and 503 ps of slew), and no later step judged setup
  again. Both extraction engines read the same layout alike (-114.3 ps with
  the older, -128.5 ps with the default), so the engine is not the cause.

The fix, in the ECO, extracts the whole level after the hold repair and
repairs setup and limits once more where they miss. Run 026 measures it.
