==================
Integration notes
==================

.. sectnum::

Clocks
======

``clk`` and ``pclk`` enter at the south-west corner, beside the cluster's clock
root. ``pclk`` is asynchronous to ``clk``. Inside the block the insertion delay
from the ``clk`` pin to any sink is at most 595 ps and the skew at most 100 ps.

The port delays of the block are referenced to the mean clock arrival at its
port registers, planned at 560 ps after the ``clk`` pin at the slow corner. The
cores and the L2 port must clock their interface registers at that latency,
within plus or minus 50 ps, so that they fall inside the block's skew window.
The routed figure is given with the hand-off timing views and replaces the
planned one: 467 ps at the slow corner (whole sign-off of run 010), with the
port registers within 14 ps of it.

Resets
======

``rst_n`` is the cluster reset. It must be applied together with the cores and
the L2 port, because the block drops ``axi_arvalid`` and its outstanding reads
at once and reloads every core's response credits. It must stay low for at
least 16 ``clk`` cycles. ``presetn`` resets the APB side and must stay low for
at least 4 ``pclk`` cycles. Both are asserted asynchronously, may be released
in any order, and are synchronized inside the block.

APB while a cluster is held in reset
====================================

An APB access to a cluster whose core domain is held in reset waits, with
``pready`` low, until the reset ends, and is then performed once. The APB bus
stalls for that time, so software must not access a cluster that it holds in
reset, and an APB bridge with a time-out will report it.

Cores
=====

Each core must have 8 response entries, take a response in any cycle, and pulse
``coreN_rsp_credit`` once for each entry that it frees, never before it has
received the response. The cluster raises ``draw_done[s]`` only after every
response of the draw on slot s has been received.

Scan
====

The 21 chains are reached through ``scan_in[20:0]`` and ``scan_out[20:0]``,
four per bank and five for the top (interface specification, Test). Shift runs
with ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns. In functional
use ``scan_en`` and ``test_mode`` must be tied or driven to 0.

Power
=====

The block takes VDD and VSS on its M9 straps. M8 and M9 carry power only, and
signals use M1 to M7. The IR-drop analysis assumes that the chip places one
bump of each rail every 50 um over the block, each with a 16 um pad on the M9
straps. The block's share of the static drop is 3% of 0.63 V per rail, measured
from those bumps.

Views
=====

The bank partition ``l15_bank`` is hardened once and placed 4 times. Its views
(abstract LEF, Liberty timing model from the routed layout, netlist, SPEF and
GDS) are used inside the top and are not needed by the chip. The block hands
off GDS, LEF, Liberty, netlist, SPEF and SDC for the top ``l15``. The SRAM
timing views of the kit are typical only, so every figure that rests on them,
the SRAM arcs of the Liberty models included, is an estimate.
