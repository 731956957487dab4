=========================================
Run 001: first placement of both levels
=========================================

Both levels were synthesized and placed at 909 ps on the designed floorplan,
with scan flops, clock gates, 5% OCV and the 27 ps setup uncertainty, at the
slow corner with ideal clocks. The aim was placed setup slack no worse than
-45 ps at each level.

The bank (16 entries, fields behind one clock gate each) placed at 53.3%
utilization with +84.4 ps. Its worst path ran from the fill entry input
register through the victim choice to the clock enable of ``u_tag1``.

The top placed at -3,170 ps, with -313.5 ps in the clk group. The summary of
the first placement reads::

    setup_wns              -3170.0 ps
    setup_wns clk          -313.5 ps
    cells                  57429

Three causes stood out in the paths.

* ``prdata`` and ``pslverr`` were driven from clk-domain registers. With the
  4 ns APB output budget inside the 909 ps crossing bound this gave
  -3,170 ps on 33 outputs. The read data is now loaded into pclk flops after
  the synchronized acknowledge.
* The R-channel slot state had been placed at the west end, about 400 um from
  the L2 pins. A placement region for the fill and AXI registers at the east
  end moved clk from -566 to -357 ps, and SLVT repair brought it to -313 ps.
* The response network's select and the fill delivery decision shared one
  cycle with a spine crossing. The top RTL was restructured (oldest-first line
  start, two delivery lanes, stored responses before fall-through ones).

After these changes the same flow gave the figures below (commit e81aef0).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells placed
     - Utilization
     - SLVT
     - Setup WNS
     - Setup TNS
   * - ``l15_bank``, before
     - 22,238
     - 53.3%
     - 0%
     - +84.4 ps
     - 0
   * - ``l15_bank``, after
     - 29,117
     - 53.4%
     - 0%
     - +85.1 ps
     - 0
   * - ``l15``, before
     - 57,429
     - 85.6%
     - 18.3%
     - -3,170 ps
     - -172 ns
   * - ``l15``, after
     - 56,780
     - 85.4%
     - 13.9%
     - -67.4 ps
     - -2.26 ns

The remaining top paths start at ``axi_rdata`` (480 ps budget) and reach the
beat 1 register and ``u_fill0`` through two BUFx2 repeaters on 25 fF wires
(-67 ps), and the fill queue's age matrix ``earlier`` (-43 ps). Hold was not
repaired at this stage and no clock tree was built. The top utilization counts
the partitions as macros.
