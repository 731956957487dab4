=======================
Run 041: release 1.2.2
=======================

Run 041 built release 1.2.2, commit 4099475, from a clean clone with an
empty build folder at eight threads, and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` and then ``make handoff THREADS=8``. Both levels
signed off with the release bars, with the lock and the record compared::

    SIGNOFF PASS l15_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS l15: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every recorded figure equalled run 040's, and so did the own checks' logs.
``make signoff`` then ended in error on the own checks ``wire_cap`` (65.1% of
the bank's nets and 78.1% of the top's within 15%) and ``preroute_slack``
(bank +32.8, -7.4 and -5.1 ps; top +188.4, +198.2 and +156.8 ps at
placement, tree and global route); the other seven own checks passed.

``make handoff`` wrote 22 views with a clean manifest at 4099475. ``make
hold-census`` on the release build: 1,049 hold buffers
at the top and 907 in the bank, none off the kit's list. ``make pictures``
on run 040's build, whose layouts equal this run's, drew the pictures in
``doc/images``.

.. list-table:: Release 1.2.1 against release 1.2.2
   :header-rows: 1
   :widths: 34 24 24

   * - Figure
     - Run 039
     - Run 041
   * - bank setup at SS, hold at FF
     - +35.7 ps, +4.2 ps
     - +60.4 ps, +5.0 ps
   * - top setup at SS, hold at FF
     - +34.9 ps, +4.5 ps
     - +47.2 ps, +6.4 ps
   * - bank cell area, power at TT
     - 4,387.1 um2, 58.974 mW
     - 4,396.5 um2, 58.934 mW
   * - top cell area, power at TT
     - 9,119.1 um2, 271.75 mW
     - 9,133.1 um2, 272.04 mW
   * - hold buffers, bank and top
     - 827, 1,090
     - 907, 1,049
   * - ``wire_cap``, bank and top
     - 66.7%, 77.8%
     - 65.1%, 78.1%
   * - ``preroute_slack`` in the bank, worst at placement, tree, global route
     - +117.1, +25.1, -15.2 ps
     - +32.8, -7.4, -5.1 ps
   * - ``preroute_slack`` at the top, worst at placement, tree, global route
     - +140.8, +206.1, +156.5 ps
     - +188.4, +198.2, +156.8 ps
   * - the same, mean at global route; fill bus endpoints among the 200
     - +13.4 ps; 4
     - +16.8 ps; 27
   * - port skew at SS, top
     - 24.8 ps
     - 26.7 ps
   * - clock insertion and skew, flat, SS
     - 468.4 ps, 58.5 ps
     - 481.1 ps, 53.3 ps
   * - flat setup at SS, hold at FF
     - +35.7 ps, +4.3 ps
     - +47.4 ps, +4.1 ps

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 4099475 in
15.0 minutes, beside this run.
