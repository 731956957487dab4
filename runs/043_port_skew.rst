===============================================
Runs 043 and 044: port skew after the reset fix
===============================================

Run 043
=======

Run 043 was the record run of commit d8c2686 (``make signoff THREADS=8
SIGNOFF_FLAGS=--record``). Its top layout was that of run 042's second
build, stage for stage (the same final netlist and reports). The bank signed
off; the top failed one item of the check ``clocks``::

    SIGNOFF PASS l15_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    fail port_skew/func/SS/clk: 0.051341 ns (at most 0.04545), u_axi_ar.arvalid_q$_DFFE_PP_/CLK at 0.4568, mean 0.4055; 2 of 2507 port registers over
    SIGNOFF FAIL l15 (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Its figures were not committed, and the own checks did not run.

Cause. After the tree each fill SRAM clock pin moves up its branch
(``tree(sram_lead)``). In this layout ``u_fill1``'s pin went to a net driven
by a ``BUFx4`` that the builder had sized for its leaves alone; with the
SRAM's clock pin added, the slew at that pin was 74.5 ps at SS and the
estimated slew of the tree 73.8 ps, against the tree's 45 ps. The leaf of
``u_axi_ar.arvalid_q``, below that buffer, arrived late: its clock pin stood
at 456.8 ps against the port registers' mean of 405.5 ps in the sign-off at
SS. Timed late at SS on the sign-off's extraction, by an OpenSTA session of
its own, the pin was at 487.2 ps here and at 467.7 ps on run 042's first
build, the layout of release 1.2.2. The tree's
evening step brought its skew from 92.3 to 80.4 ps and stopped there.

Run 044
=======

Run 044 rebuilt the top in run 042's second probe with commit 5343c77's
change: the driver of each net that takes an SRAM pin is sized up along the
kit's clock buffers until the slew at the SRAM pin is within the tree's 45 ps.
It was signed off with ``--only parasitics,slack,clocks,electrical``, all
four passing.
Both drivers became ``BUFx8`` (slew 40.9 and 42.7 ps), ``u_fill1``'s pin
arrived 417.8 ps late at SS (438.1 ps before), 22 ps ahead of the read data
slice's mean, and the evening step brought the tree's skew from 73.2 to
60.1 ps. The sign-off of parasitics, slack, clocks and electrical on it:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Run 043
     - Run 044
   * - ``u_axi_ar.arvalid_q`` clock at SS, mean of the port registers
     - 456.8 ps, 405.5 ps
     - 431.6 ps, 400.3 ps
   * - setup at SS, hold at FF (sign-off)
     - +32.6 ps, +5.3 ps
     - +33.8 ps, +6.6 ps
   * - port skew at SS, func
     - 51.3 ps, FAIL
     - 31.3 ps
   * - clock slew at the register pins, TT
     -
     - 44.9 ps
