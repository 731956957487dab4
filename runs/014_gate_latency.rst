=================================================
Run 014: clock gate latency and placement margins
=================================================

Before the tree the clock gates' clock pins now get the arrival that the
routed trees gave them (130 ps against 190 ps at the bank's registers, 395
against 475 at the top's), and placement and the tree stage keep 20 ps of
setup margin.

.. list-table::
   :header-rows: 1

   * - Most optimistic of 200
     - Placement
     - Clock tree
     - Global route
   * - ``l15_bank``, run 013
     - +87.8 ps
     - +47.6 ps
     - -11.5 ps
   * - ``l15_bank``, run 014
     - +47.8 ps
     - +11.0 ps
     - -11.4 ps
   * - ``l15``, run 014
     - +196.2 ps
     - +221.4 ps
     - +148.3 ps

The bank's placement gap is now data path (+45 ps, hold buffers at the SRAM
inputs and later sizing) less the clock pessimism removal that an ideal clock
does not have. At the top the 200 worst endpoints are partition pins (92),
registers (57), ports (43) and fill SRAM outputs (8). The worst of these,
from ``u_fill0`` to the spine fill registers of bank 2, met at +214 ps after
global routing and +56 ps routed: the route stage's repair put a slew buffer
on the 400 um fill bus wire and sized its driver from INVx5 to INVx2, since
the path met. The 10,392 hold buffers at the tree stage and 5,654 at global
routing follow from the partitions' inputs, which the tree clocks up to
81 ps late at the fast corner.
