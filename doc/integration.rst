==================
Integration notes
==================

.. sectnum::

Block
=====

boxelder-l15 is placed in the cluster as one hard block, the top ``l15``, of
475.20 by 257.04 um (122,145 um2). Inside it four copies of the bank
partition ``l15_bank``, each 227.23 by 88.02 um, stand 2x2 around an 81 um
spine. The partition's views are used inside the top only and are not needed
by the chip. Signals use M1 to M7, and M8 and M9 carry power only. The
abstract marks every layer that the block uses as blocked over its outline.

Pins
====

The pins are grouped by interface as listed below. Positions are in
micrometres from the south-west corner along the named edge, and the exact
pin shapes are in the hand-off LEF.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 8 22 22

   * - Pins
     - Count
     - Edge
     - Layer
     - Stretch (um)
     - Track
   * - ``core0_*`` to ``core2_*``
     - 183 each
     - north
     - M7
     - core N from 118.8 N to 118.8 (N + 1)
     - every third, 0.192 um
   * - ``core3_*``
     - 183
     - north
     - M7
     - 356.4 to 415.8
     - every third, 0.192 um
   * - ``core4_*`` to ``core6_*``
     - 183 each
     - south
     - M7
     - core N from 118.8 (N - 4) to 118.8 (N - 3)
     - every third, 0.192 um
   * - ``core7_*``
     - 183
     - south
     - M7
     - 356.4 to 415.8
     - every third, 0.192 um
   * - ``axi_*``
     - 335
     - east
     - M6
     - 88.02 to 169.02 (the spine)
     - every second, 0.128 um
   * - ``draw_done``
     - 4
     - west
     - M6
     - 88.02 to 169.02
     - placed by the pin placer
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``, APB, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - 129
     - west
     - M6
     - 48.02 to 88.02
     - placed by the pin placer

The core and AXI pins take the free tracks nearest the middle of their
stretch, in name order, and keep clear of the power straps that come near the
edge. The pins of cores 3 and 7 keep to the west half of their quarter,
because the fill SRAMs hold the east end of the spine and the port logic of
those cores stands west of them.

Clocks
======

``clk`` and ``pclk`` enter on the west edge in the stretch of the corner pins,
beside the cluster's clock root. ``pclk`` is asynchronous to ``clk``. Inside
the block a root buffer stands in the west channel level with the ``clk``
pin. The insertion delay from the ``clk`` pin to any sink is at most 595 ps
and the skew over all sinks at most 100 ps. Run 046 measured 461.5 ps and
53.4 ps at the slow corner, with both levels flat.

The port delays of the block are referenced to the mean clock arrival at its
port registers. The cores and the L2 port must clock their interface
registers at that latency, within plus or minus 50 ps, so that they fall
inside the block's skew window. The routed figures of run 046, which replace
the planned 560 ps, are listed below; the port registers lie within 24 ps of
the mean at the typical corner and within 32 ps at the slow one. Release
1.2.2 (run 041) gave 423, 327 and 272 ps, release 1.2.1 (run 039) 413, 320
and 267 ps, release 1.2 (run 037) 417, 324 and 271 ps, release 1.1 (run 024)
427, 329 and 274 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 30

   * - Corner
     - Mean arrival at the port registers
   * - SS
     - 400 ps
   * - TT
     - 309 ps
   * - FF
     - 257 ps

Port timing
===========

The constraints give the ports the budgets below. Each budget is the maximum
external delay against the port registers' mean clock arrival, and the
internal share is what remains after it and 27 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 14 14

   * - Ports
     - Clock
     - Period
     - External delay
     - Internal share
   * - ``coreN_*``, ``draw_done``
     - ``clk``
     - 909 ps
     - 360 ps
     - 522 ps
   * - ``axi_*``
     - ``clk``
     - 909 ps
     - 480 ps
     - 402 ps
   * - APB
     - ``pclk``
     - 10 ns
     - 4.0 ns
     - 5.97 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - ``clk``
     - 909 ps
     - 90 ps
     - 792 ps
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``pclk``
     - 10 ns
     - 4.0 ns
     - 5.97 ns
   * - every port, mode ``shift``
     - both
     - 10 ns
     - 4.0 ns
     - 5.97 ns

Hold is checked with a minimum external delay of 0 and 8 ps of uncertainty.
Every path carries 5% OCV. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs load 3 fF. The paths between ``clk`` and ``pclk`` and from the reset
pins to the registers are bounded at 909 ps and have no hold check. The
paths from the reset pins to the handshake outputs are bounded as given under
Resets.

Resets
======

``rst_n`` is the cluster reset. It must be applied together with the cores and
the L2 port, because the block drops ``axi_arvalid`` and its outstanding reads
at once and reloads every core's response credits. ``presetn`` resets the APB
side. Both are asserted asynchronously, may be released in any order, and are
synchronized inside the block. Their minimum lengths are given below.

.. list-table::
   :header-rows: 1
   :widths: 12 20 58

   * - Reset
     - Minimum low time
     - After release
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``coreN_req_ready`` and ``axi_rready`` rise within 8 ``clk`` edges, at
       the same edge on every core port
   * - ``presetn``
     - 4 ``pclk`` cycles
     - a transfer may start in the first ``pclk`` cycle, and its 3 to 6 wait
       states include those in which the APB side leaves reset

From the cycle in which ``rst_n`` falls, ``coreN_req_ready``,
``coreN_rsp_valid``, ``axi_arvalid`` and ``axi_rready`` are low. From the
cycle in which ``presetn`` falls, ``pready`` is low. With ``test_mode`` high
the reset pins bypass the synchronizers and drive the resets directly.

Each of these outputs falls through its synchronizer's asynchronous clear
and an AND gate. It is low at the edge that ends the cycle in which the pin
falls when the pin's fall, plus the path below, reaches it within what its
budget leaves of the period. Each path's bound counts from the pin and is
the period less the output's external delay; the routed delays below are
the worst of each group, on the release layout with the sign-off's
extraction (run 046, own check ``reset_paths``).

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 12 12 22

   * - Path
     - Mode
     - Bound
     - Routed, SS
     - Routed, FF
     - Timed by
   * - ``rst_n`` to ``coreN_req_ready``, ``coreN_rsp_valid``
     - func
     - 549 ps
     - 481.0 ps
     - 301.3 ps
     - constraints, sign-off
   * - ``rst_n`` to ``axi_arvalid``, ``axi_rready``
     - func
     - 429 ps
     - 390.7 ps
     - 251.9 ps
     - constraints, sign-off
   * - ``presetn`` to ``pready``, ``pslverr``
     - func
     - 6.0 ns
     - 311.4 ps
     - 148.3 ps
     - own check
   * - either pin to every output above
     - shift
     - 6.0 ns
     - 481.0 ps
     - 301.3 ps
     - own check

The sign-off does not time the last two rows: a maximum delay may not
exceed 909 ps, and a 6.0 ns bound behind a 4.0 ns output budget would need
10 ns, so the own check ``reset_paths`` times them on the routed top at SS
and FF and holds them to their bounds.

The delay outside the block, from the register that drives a reset pin to
the pin, must fit in what the routed path leaves: at SS
38.3 ps for the L2 outputs, 68.0 ps for the core outputs and
5.69 ns for the APB ones, counted from the clock edge at the mean register
arrival as the port budgets are. A later fall reaches the outputs within the
next cycle, so they are low from that cycle on. This is a miss against a
reset pin driven like a core input: with 360 ps outside, the core outputs
would need their paths within 189 ps and the L2 outputs within 69 ps, while
the synchronizer's clear alone takes 75.1 ps to its output at SS and the
wire from the south-west corner crosses the die. A cluster that drives
``rst_n`` that way must let the cores and the L2 port see the handshake
outputs high in the cycle in which ``rst_n`` falls.

The hand-off constraints enable the timer's clear and preset arcs (``set
sta_preset_clear_arcs_enabled 1``, written by the layout tool's timer with
the constraints); a timer without them finds none of these paths through a
clear. The Liberty views hold arcs from ``rst_n`` and ``presetn`` to these
outputs.

An APB access to a cluster whose core domain is held in reset waits, with
``pready`` low, until the reset ends, and is then performed once. The APB bus
stalls for that time, so software must not access a cluster that it holds in
reset, and an APB bridge with a time-out will report it.

Cores
=====

Each core port must meet the requirements below.

.. list-table::
   :header-rows: 1
   :widths: 30 60

   * - Item
     - Requirement
   * - response entries
     - 8 per core, the port's credits at reset
   * - ``coreN_rsp_valid``
     - taken in any cycle, since the response has no ready
   * - ``coreN_rsp_credit``
     - one pulse for each entry freed, in the cycle of the response or later,
       never more than the responses received
   * - ``draw_done[s]``
     - raised only after every response of the draw on slot s has been
       received

Eight credits cover a request every cycle when each response is freed in the
cycle in which it arrives. Each cycle that a core keeps a response, and each
cycle that a miss adds, lowers the port's rate in proportion. When a port's
count is 0, ``coreN_req_ready`` is high again in the second cycle after the
credit pulse, unless the port is disabled or its skid buffer is full.

Power
=====

The block takes VDD and VSS on its M9 straps, 2.0 um wide with 1.0 um
spacing, each net repeating every 6.0 um. The IR-drop analysis assumes that
the chip places the bumps listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - Item
     - Value
   * - VDD bumps
     - at (25 + 50 i, 25 + 50 j) um, 45 on the block
   * - VSS bumps
     - 25 um east of each VDD bump, 45 on the block
   * - pad
     - 16 um, over two whole M9 straps of its net

The static drop limit is 3% of 0.63 V per rail, measured from those bumps and
split between the levels as shown below.

.. list-table::
   :header-rows: 1
   :widths: 20 12 34

   * - Level
     - Share
     - Run 010
   * - ``l15_bank``
     - 0.6%
     - 0.46%
   * - ``l15``
     - 2.4%
     - 1.62% (VDD), 1.90% (VSS)
   * - both
     - 3.0%
     - 2.08% (VDD), 2.36% (VSS)

The power figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 30

   * - Figure
     - Value
   * - data SRAMs, 16 x ``fakeram_256x128``
     - 5 mW each, 80 mW
   * - tag SRAMs, 16 x ``fakeram7_64x28``
     - 1 mW each, 16 mW
   * - fill SRAMs, 2 x ``fakeram7_64x256``
     - 6 mW each, 12 mW
   * - each partition, workload, TT
     - 58.9 mW (run 046)
   * - whole block, workload, TT
     - 271.8 mW (run 046)

The SRAM figures are taken as given, not characterized.

Timing views and corners
========================

The block is signed off in the modes ``func`` and ``shift`` at the corners
below.

.. list-table::
   :header-rows: 1
   :widths: 12 20 40

   * - Corner
     - Conditions
     - Figures quoted
   * - SS
     - 0.63 V, 100 C
     - setup slack, clock insertion and arrival
   * - TT
     - 0.70 V, 25 C
     - clock pin slew (at most 60 ps), power
   * - FF
     - 0.77 V, 0 C
     - hold slack

``make handoff`` writes the views of the top into ``build/handoff/l15``, as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 50

   * - File
     - Contents
   * - ``l15.gds``
     - layout with the cells' and the banks' layouts merged
   * - ``l15.lef``
     - abstract with pins, every used layer blocked
   * - ``l15_slow.lib``, ``l15_typical.lib``, ``l15_fast.lib``
     - timing models from the routed layout, one per corner, without driving
       cells
   * - ``l15.v``
     - final netlist
   * - ``l15.spef``
     - parasitics of the final layout
   * - ``l15_func.sdc``, ``l15_shift.sdc``
     - constraints of each mode as read on the routed layout

The SRAM timing views of the kit are typical only (0.70 V, 25 C), so SRAM
arcs and their setup and hold checks carry a 10% derate at every corner.
Every figure that rests on them is an estimate. This covers the SRAM arcs of
the Liberty models at SS and FF, the paths into and out of the SRAMs (the
top's hold slack is +6.6 ps at FF in run 046), and the SRAM
power behind the IR figures.

Scan
====

The 21 chains are reached through ``scan_in[20:0]`` and ``scan_out[20:0]`` as
shown below (interface specification, Test).

.. list-table::
   :header-rows: 1
   :widths: 28 14 40

   * - Bits
     - Clock
     - Chains
   * - [4b+3:4b], b from 0 to 3
     - ``clk``
     - the 4 chains of bank b
   * - [19:16]
     - ``clk``
     - the top's own chains
   * - [20]
     - ``pclk``
     - the top's APB-side chain

Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns.
In functional use ``scan_en`` and ``test_mode`` must be tied or driven to 0.
At the top ``scan_en`` is not timed at the core period, so it must be held
steady through every capture cycle. Each scan flop passes on its inverted
output, so a chain of odd length returns its pattern inverted. Synchronizer
flops are on no chain.

Known limitations
=================

Both levels pass the sign-off, and the project's own checks of the two
correlation targets below fail, so ``make signoff`` ends in error. The block
is handed off with those open targets and the weaknesses below. The release
1.0 edition of this table held unfilled figures in its first two rows.

.. list-table::
   :header-rows: 1
   :widths: 34 34 12 10

   * - Item
     - Figure
     - Target
     - Run
   * - wire capacitance after global routing against extraction, nets over
       20 um within 15%
     - 65.1% (bank), 77.6% (top)
     - 90%
     - 046
   * - pre-route slack of the 200 worst routed endpoints, better than
       routed, worst at placement, clock tree and global route
     - bank +32.8, -7.4 and -5.1 ps; top +194.8, +208.2 and +174.8 ps
     - 30 ps
     - 046
   * - hold slack at FF
     - top +6.6 ps, bank +5.0 ps, at the hold repair's own margin; the SRAM
       checks carry their 10% derate
     - at least 0 ps, met
     - 046
   * - hold buffers
     - 769 at the top (435 on input ports), 907 in the bank (445 on input
       ports)
     - at most 932 and 906 (10% above release 1.1); the bank's is over by 1
     - 046
   * - handshake outputs after a reset pin falls
     - low at the next edge only when the pin falls within 38.3 ps (L2
       outputs) or 68.0 ps (core outputs) of the clock edge at SS; a reset
       driven like a core input, 360 ps into the cycle, leaves them high
       into the next cycle
     - low from the cycle in which the pin falls
     - 046
   * - design rule deck
     - 250 of the top's 1,248 windows and 42 of the bank's 207, a sample,
       not the whole die
     - whole die
     - 046

The spine grew from the planned 52 um to 81 um so that global routing of the
top had no overflow (run 005), which makes the die 1.85:1 instead of the
planned near 2:1. The fakeram SRAMs have no layout in the kit and are empty
cells in the GDS.
