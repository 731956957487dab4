==============================================
Run 011: correlation baseline and layer RC fit
==============================================

The layouts of run 010 (commits bcc89e5 and bca9a36) were built again from a
clean build folder at ``THREADS=8`` and extracted by the sign-off
(``--only parasitics``). The own checks gave the figures of run 010 exactly,
so the flow repeats::

    l15_bank: 36.9% of nets over 20 um are within 15% of extraction
    l15_bank 3_4_place_detail: 196 of 200 endpoints are more than 30 ps better
    than routed, worst +80.4 ps

Three differences were found between the wire capacitance check and the
flow. The check re-estimated the global route in its own session, which
joins routes at the centres of the routing cells, while the layout's
estimate draws taut routes; on the bank the two read 36.9% and 44.6% within
15% with the same table. The check paired nets by name alone, although the
repairs after global routing reuse names and split nets, and some top nets
paired so read 0.01 fF extracted against 33 fF estimated. And the layer table
was the platform's stock set, about 10% high in capacitance and, before
global routing, about 45% high in resistance (signals took the mean of M2 to
M4).

The sign-off extracts with the platform's rules at one model for every
corner, and its via resistances equal the table's, so the corner and the vias
were not a cause. Even with the routed lengths of each net, a per-layer fit
brings only 60% of the bank's nets within 15%: the extraction spreads the
capacitance of single-layer nets of one length by 0.12 to 0.23 fF/um on M5,
because coupling follows the neighbours.

``make layer-rc-fit RC_SOURCE='run 011'`` fitted the table of
``flow/common/layer_rc.tcl`` to this run. Shares within 15% are those of the
flow's own estimate of this run's global route, before and after the fit:

.. list-table::
   :header-rows: 1

   * - Nets over 20 um
     - ``l15_bank`` stock
     - ``l15_bank`` fitted
     - ``l15`` stock
     - ``l15`` fitted
   * - all
     - 48.8%
     - 67.6%
     - 70.3%
     - 78.1%
   * - 20 to 50 um
     - 45.1%
     - 66.7%
     - 64.4%
     - 74.5%
   * - 50 to 100 um
     - 58.4%
     - 69.9%
     - 70.0%
     - 82.8%
   * - 100 to 200 um
     - 50.6%
     - 67.5%
     - 85.7%
     - 72.4%
   * - mainly on M3
     - 51.2%
     - 70.1%
     - 70.6%
     - 67.7%
   * - mainly on M4
     - 40.4%
     - 69.7%
     - 71.9%
     - 84.4%
   * - mainly on M6
     - 52.3%
     - 64.7%
     - 77.1%
     - 84.4%
   * - mainly on M7
     - none
     - none
     - 47.7%
     - 74.0%

The fitted values, per um of the estimate's own route:

.. list-table::
   :header-rows: 1

   * - Layer
     - Stock ohm/um
     - Fitted ohm/um
     - Stock fF/um
     - Fitted fF/um
   * - M2
     - 46.23
     - 20.60
     - 0.1845
     - 0.1697
   * - M3
     - 36.33
     - 26.15
     - 0.1540
     - 0.1379
   * - M4
     - 20.31
     - 18.39
     - 0.1894
     - 0.1658
   * - M5
     - 19.30
     - 20.04
     - 0.1716
     - 0.1556
   * - M6
     - 11.86
     - 15.02
     - 0.1761
     - 0.1627
   * - M7
     - 12.53
     - 12.73
     - 0.1470
     - 0.1340
   * - signal wires before routing
     - 34.29 (M2 to M4)
     - 18.83
     - 0.1760
     - 0.1671
   * - clock wires before routing
     - 19.30 (M5)
     - 20.96
     - 0.1716
     - 0.1579

M1 carries no routed length and keeps its value. The fit over the same nets
is not a measurement; runs 012 to 015 measure it on new global routes and
extractions.
