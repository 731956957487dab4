==================================================
Run 028: the top on the bank of the derived margins
==================================================

Run 028 built commit 883ff62, the bank with its derived setup margins (65,
70 and 0 ps) and the top with its own (40, 50 and 10 ps), at eight threads.
The bank came out as in run 027. The top's constraints were those of run 026;
only the bank's views differed, by a few ps (the largest output arc of
``rsp_valid`` 603 ps against 629 ps in release 1.1).

The top did not close. Its stages read, against run 026 on the same flow:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Stage, setup at SS
     - Run 026
     - Run 028
   * - clock tree
     - -10.5 ps
     - -64.4 ps
   * - global route
     - +3.6 ps
     - -102.3 ps
   * - detailed route
     - +7.8 ps
     - -158.3 ps
   * - ECO
     - +15.6 ps
     - -231.8 ps

At the clock tree the worst path of both runs ends at the AXI AR output
register ``u_axi_ar.ar``, which stands in the fill region at the east end,
from ``u_axi_ar.count`` through a long last net (``AND5x1`` driving 34 fF at
538 ps of slew in run 028). The stage's setup repair removed 2,433 buffers and
resized 26,008 cells for slack and area together, and stopped: the tool
closes a miss over 4% of the period (36 ps) at no higher price, and priced
1% of period at 2.3% of area. From global routing on, the worst paths were
the output ports ``core4_rsp_data`` from ``u_rsp_net``'s port 4 registers in
the middle of the spine, 150 to 250 um from the pins on the south edge, in
hops of 31 to 38 fF at 245 to 306 ps of slew. The ECO cannot close a miss of
that size. The run was a deterministic rebuild; a repeat gave the same
figures at the clock tree and global route stages.

The bank's margins were taken back (commit 9de970f), and the top's repair price
is the next run's subject.
