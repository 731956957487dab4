=========================================
Run 010: top grid, scan enable, top pass
=========================================

Run 009 left two items at the top: the reset crossing into the read data
slice, fixed in the RTL, and 3.3% of IR drop at the partitions. The grid got
M7 straps every 5.4 um in place of 10.8 um, and M8 and M9 straps at their
widest (2 um) every 6.25 and 6 um in place of 12.5 and 10 um. The sign-off's
IR check on that layout (``--only power,ir``) read 1.62% (VDD) and 1.90%
(VSS) with the partitions' power. An earlier ``--only ir`` had read 1.06%,
but without the power check the partitions drew no current there, so that
figure is not used.

Two layouts in between missed setup in the flow, both on ``scan_en``, which
runs from the west edge to every scan flop and clock gate of the top. The
flow timed it at the core period, with a budget of a tenth of the period
outside, and its buffering swung between runs:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS after the tree (flow)
     - Setup WNS after the ECO (flow)
     - Worst end
   * - M7 at 5.4 um
     - +20.9 ps
     - -38.5 ps
     - ``scan_en`` to ``g_port[7].u_port.tail[17]/SE``
   * - M7 at 10.8 um, dense M8 and M9
     - -169.7 ps
     - -103.2 ps
     - ``scan_en`` to ``clockgate$_22/SE`` (pclk)

A setup pass after the ECO's hold and limit repairs was tried on the first
layout and took it to -91.9 ps, so it was dropped. Functional operation holds
``scan_en`` low, and in test it is steady through each capture cycle, so it
has no path of one core period. The sign-off's ``func`` mode now holds it at
0 by case analysis, as ``shift`` holds it at 1. The layout, which runs
without ``SIGNOFF_MODE``, keeps it free for the hold repair of the scan paths
and times its setup in no mode. The bank, whose ``func`` mode times its own
``scan_en`` and met it, is unchanged.

With M7 at 5.4 um and that constraint, the flow ended at +0.5 ps of setup and
+7.3 ps of hold, with no router violation. The whole sign-off (``-j 8``,
43 minutes) then passed and wrote the top's row of ``runs/signoff.csv``
(``--record``), after the bank's second whole run on the same RTL had
passed::

    SIGNOFF PASS l15_bank: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    SIGNOFF PASS l15: 29 passed; not applicable: frozen, antenna, rebuilt,
    faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 010
   * - Setup WNS, func, SS
     - +8.3 ps
     - +11.8 ps (``axi_rdata[192]`` to ``u_fill_buf.r_data[192]``)
   * - Hold WNS, FF
     - +7.7 ps
     - +6.6 ps (``r_data[70]`` to ``u_fill1`` write data)
   * - IR drop, VDD and VSS, from the bumps
     - 3.29%, 3.05%
     - 1.62%, 1.90%
   * - Mean clock arrival at the port registers, SS
     - 414 ps
     - 467 ps
   * - Clock skew, port skew, clock pin slew at TT
     - 36 ps, 20 ps, 36 ps
     - 35 ps, 14 ps, 38 ps
   * - Own synthesized cells
     - 37,295
     - 37,341
   * - Total power, workload, TT
     - 274.0 mW
     - 274.1 mW

The deck ran on 258 rules over a sample of the top's windows, as in every top
run; the rest of the die was not checked by it.

Report excerpts
===============

The top's worst setup path at SS in ``func``, from the sign-off's timing
report (``timing/func/SS/setup.rpt``), shortened to its ends::

    Startpoint: axi_rdata[192] (input port clocked by clk)
    Endpoint: u_fill_buf.r_data[192]$_DFF_P_
                                  0.4800    0.9798 v input external delay
                                            1.2890   data arrival time
                        0.0341    0.0015    1.3445 ^ u_fill_buf.r_data[192]$_DFF_P_/CLK
                                 -0.0270    1.3175   clock uncertainty
                                 -0.0166    1.3009   library setup time
                                            0.0118   slack (MET)

The verdict lines of the top's whole run::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 33 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  design       14 of 14 items passed, 112 s
    PASS  crossings    7 of 7 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 265 s
    PASS  rtl          6 of 6 items passed, 269 s
    PASS  bench        16 of 16 items passed, 297 s
    PASS  parasitics   3 of 3 items passed, 315 s
    PASS  electrical   13 of 13 items passed, 317 s
    PASS  slack        48 of 48 items passed, 320 s
    PASS  corners      11 of 11 items passed, 326 s
    PASS  coverage     3 of 3 items passed, 379 s
    PASS  lvs          7 of 7 items passed, 452 s
    PASS  macros       11 of 11 items passed, 527 s
    PASS  power        4 of 4 items passed, 858 s
    PASS  routing      6 of 6 items passed, 1115 s
    PASS  exceptions   3 of 3 items passed, 1211 s
    PASS  clocks       16 of 16 items passed, 1211 s
    PASS  constrained  19 of 19 items passed, 1211 s
    PASS  sdc          23 of 23 items passed, 1213 s
    PASS  gatesim      24 of 24 items passed, 1238 s
    PASS  ir           2 of 2 items passed, 1334 s
    PASS  mutants      2 of 2 items passed, 1744 s
    PASS  drc          3 of 3 items passed, 1979 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared

The verdict lines of the bank's whole run on the same RTL::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  equiv        6 of 6 items passed, 96 s
    PASS  lvs          7 of 7 items passed, 99 s
    PASS  crossings    2 of 2 items passed, 114 s
    PASS  electrical   13 of 13 items passed, 190 s
    PASS  parasitics   3 of 3 items passed, 190 s
    PASS  corners      11 of 11 items passed, 197 s
    PASS  slack        36 of 36 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 310 s
    PASS  routing      6 of 6 items passed, 396 s
    PASS  rtl          6 of 6 items passed, 443 s
    PASS  macros       11 of 11 items passed, 444 s
    PASS  bench        15 of 15 items passed, 474 s
    PASS  power        3 of 3 items passed, 498 s
    PASS  gatesim      24 of 24 items passed, 587 s
    PASS  ir           2 of 2 items passed, 603 s
    PASS  drc          3 of 3 items passed, 607 s
    PASS  mutants      2 of 2 items passed, 677 s
    PASS  exceptions   3 of 3 items passed, 1291 s
    PASS  clocks       10 of 10 items passed, 1291 s
    PASS  constrained  19 of 19 items passed, 1291 s
    PASS  sdc          20 of 20 items passed, 1292 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Own checks
==========

``make own-checks`` ran on the output of the two whole runs. The clock check
first failed in ``shift`` with no arrival at the gated registers: with the
scan enable held at 1 the timer passes no edge through a clock gate. It now
takes the tree's arrivals in ``shift`` with the enable free, and passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat_timing
     - pass, setup +21.4 ps (func, SS), hold +6.6 ps (func, FF)
   * - clock_tree
     - pass, clk insertion 513.5 ps and skew 43.2 ps at SS
   * - utilization
     - fail, partition 55.1%; plain channels of 17.1 and 25.0 um at the fill SRAMs
   * - slvt_share
     - pass, 0% and 9.7%
   * - ir_sum
     - pass, 2.08% (VDD) and 2.36% (VSS)
   * - wire_cap
     - fail, 36.9% and 41.2% of nets within 15%
   * - preroute_slack
     - fail, up to +80.4 ps (bank) and +293.5 ps (top) better at placement
   * - scan_shift
     - pass, all 21 chains
   * - reset_x
     - pass, no control output unknown after reset
