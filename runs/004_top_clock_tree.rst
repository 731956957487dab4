=====================================
Run 004: clock tree of the top
=====================================

The top's tree was first built from its own root. The root buffer was
inserted in the west channel beside the clk pin, and the tree builder was
given the root's output net with ``-clk_nets``. The result was unusable::

    Latency 152.6 - 1477.8 ps, skew 1325.2 ps,
    largest slew at a register 4131.6 ps
    Fanout distribution ... 513:6, 517:4

With a list of nets the builder grows trees only on the nets named. The 87
clock gates of the spine drive up to 517 registers each, and those nets were
left as single wires. Setup at the slow corner fell to -211 ps, and hold
repair inserted 4,707 buffers and still did not finish.

The root buffer is now inserted and marked dont_touch, and the tree is built
from the clocks as usual. The builder then keeps the root where it stands,
builds the trees behind the gates, and balances the partitions' clock pins by
the insertion delay of the bank's routed timing view. The nets from the root
to the four partition pins (five nets) get a rule of double width and spacing
on M6 and M7.

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency at the slow corner
     - Partition pins
     - Hold buffers
   * - Below the root by ``-clk_nets``
     - 153 to 1,478 ps
     - not balanced
     - 4,707, unfinished
   * - From the clock, root kept
     - 219 to 504 ps
     - 196 to 265 ps
     - 121

With the bank's own tree at 160 to 215 ps, the partitions' registers lie at
about 380 to 480 ps and the spine's at 220 to 504 ps from the clk pin,
derates included; the deepest sink is 91 ps inside the 595 ps limit. The
lowest latencies belong to the clock gates' own pins, which stand high in the
tree. The flat skew of both levels together was not measured here; it waits
for the project's own clock report on the routed top.
