=====================================
Run 022: record run, port skew missed
=====================================

Run 022 was the record run of run 021's flow: ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from a clean clone of commit 09f6b85 with an empty
build folder. The bank passed and wrote its figures; the top failed one
item, so the own checks did not run::

    SIGNOFF PASS l15_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF FAIL l15 (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
    fail port_skew/func/SS/clk: 0.053003 ns (at most 0.04545), u_fill_buf.r_skid_valid$_DFF_P_/CLK at 0.473, mean 0.42; 4 of 2509 port registers over

Every other item of the top passed: setup +37.0 ps at SS, hold +5.4 ps at FF
with the SRAM checks derated, 9,092.5 um2 of cells and 271.7 mW on the
workload. The bank read +41.3 ps and +2.7 ps, 4,395.5 um2 and 59.0 mW.

The registers of the fill region at the east end of the spine, the R
channel's ``r_skid_valid`` and ``r_valid`` among them, arrive 470 to 473 ps
at SS against a mean of 420 ps over the port registers. In release 1.0 they
were 25 ps after the mean. The tree of this placement feeds them through two
``BUFx4`` stages (61 ps for ``clkbuf_7_32__f``), which the builder's own
skew estimate (22.6 ps) did not show. A session of the tree stage on the same
placement, before repair, gave the arrivals at SS below.

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers, mean
     - Earliest
     - Latest
     - ``r_skid_valid``
   * - as built
     - 410.0 ps
     - 394.3 ps
     - 465.4 ps
     - 464.1 ps
   * - planned latencies removed before the builder
     - 410.0 ps
     - 394.3 ps
     - 465.4 ps
     - 464.1 ps
   * - evened out against 40 ps after the build
     - 410.0 ps
     - 383.2 ps
     - 435.8 ps
     - 413.3 ps

The builder does not read the planned latencies, so that try changed
nothing. The top's tree is now evened out against its 40 ps bound once it is
built (``tree(even_skew)``), which also left the fill SRAMs 19 to 24 ps ahead
of the read data slice and raised the partitions' clock pins by 4 ps. The
bank, whose port skew was 13.9 ps in release 1.0, keeps its tree as built.
