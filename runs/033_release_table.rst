=================================================================
Runs 033 to 035: which part of the new table moves the top's hold
=================================================================

Runs 026 to 032 all carried the layer table fitted to run 024 with crowding
factors, and the top's hold buffers rose to 1,107 to 1,852 against 848 in
release 1.1. Three builds of run 026's flow, each at eight threads in a copy
of the project, told which part of the table does it. ``make hold-census``
counted the hold buffers; sign-off ran with ``--only
parasitics,slack,electrical,power``.

.. list-table::
   :header-rows: 1
   :widths: 8 34 14 14 16 14

   * - Run
     - Table
     - Top hold buffers
     - Bank hold buffers
     - Top cell area
     - Top setup in the flow after the ECO
   * - 033
     - release 1.1's (run 011), with the layout tool's own crowding
       factors written out
     - 890
     - 827
     - 9,122.8 um2
     - +5.7 ps
   * - 034
     - run 024's fit after global routing, run 011's values before it
     - 1,852
     - 898
     - 9,216.8 um2
     - +5.5 ps
   * - 035
     - as 034, with the setup repair's own hold buffers taken out (run 032)
     - stopped at global routing, over 1,731
     -
     -
     -

The values before global routing were not the cause: with run 011's, the
fitted table after global routing still took the top to 1,852 hold buffers
(run 034), 974 of them from the global route stage, where its setup repair's
own hold passes put in 822 and the flow's repair 152. With release 1.1's
table the global route stage added 6 (run 033). Taking the setup repair's
buffers out (run 035) left the flow's own repair to put in 825 at global
routing after 906 at the tree, and the run was stopped there.

So with the fitted table the global route stage finds setup and hold
misses that neither the tree stage before it nor release 1.1's table saw,
and its repairs pad them. A likely cause, which no run here has checked: the
fitted table prices a crowded wire at 2.3 to 3.3 times a lone one (release
1.1's table, by the tool's own factors, at 2.4 times), and the clock tree's
wires, which run on a rule of double spacing through the crowded spine, are
priced by the global route's usage around them like any other net, while the
fit took signal nets alone. The layout tool gives one set of factors per
layer for all nets, so the clock's wires cannot be priced apart.

Run 033, release 1.1's table with the rest of release 1.2's flow: bank setup
+35.7 ps and hold +4.2 ps at sign-off, 58.974 mW, 4,387.1 um2 of cells; top
hold buffers 890, none off the list.
