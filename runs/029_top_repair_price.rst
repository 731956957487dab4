==========================================================
Run 029: the top's setup repair at a higher price of area
==========================================================

Run 028's top stopped its clock tree stage's setup repair at -64.4 ps: the
layout tool closes a miss over 4% of the period (36 ps) at no higher price,
and its log priced 1% of period at 2.3% of area. Run 029 is run 028 with the
top's repairs told to pay up to 10% of area for 1% of period (a setting of
the layout tool, in its hook), at eight threads, in a copy of the project.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Top, setup at SS in the flow
     - Run 028
     - Run 029
   * - clock tree
     - -64.4 ps
     - -102.1 ps
   * - global route
     - -102.3 ps
     - -78.7 ps
   * - detailed route
     - -158.3 ps
     - +23.1 ps
   * - ECO
     - -231.8 ps
     - +30.1 ps
   * - cell area after the ECO
     - 9,141.7 um2 (run 026)
     - 9,270.2 um2

Sign-off with ``--only parasitics,slack,electrical,power``: top setup
+35.0 ps at SS, hold +3.7 ps at FF, electrical limits passed, the top's own
cells 36.462 mW on the workload. The cell area is 1.8% above release 1.1's,
near the 2% that release 1.2 allows, and the stages before routing read the
worst slack further below routed than before. Not kept on its own; run 032
deals with the hold buffers first.
