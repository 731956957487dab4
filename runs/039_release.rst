=======================
Run 039: release 1.2.1
=======================

Run 039 built release 1.2.1, commit cc4a99e, from a clean clone with an
empty build folder at eight threads, and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` and then ``make handoff THREADS=8``. Both levels
signed off with the release bars, with the lock and the record compared::

    SIGNOFF PASS l15_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS l15: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every recorded figure equalled run 038's, and so did the own checks' logs.
``make signoff`` then ended in error on the own checks ``wire_cap`` (66.7% of
the bank's nets and 77.8% of the top's within 15%) and ``preroute_slack``
(bank +117.1, +25.1 and -15.2 ps; top +140.8, +206.1 and +156.5 ps at
placement, tree and global route); the other seven own checks passed.

``make handoff`` wrote 22 views with a clean manifest at cc4a99e. ``make
hold-census`` on the release build: 1,090 hold buffers at the top and 827 in
the bank, none off the kit's list. ``make pictures`` on run 038's build, whose
layouts equal this run's, drew the pictures in ``doc/images``, the spine's
congestion map and the east end among them.

.. list-table:: Release 1.2 against release 1.2.1
   :header-rows: 1
   :widths: 34 24 24

   * - Figure
     - Run 037
     - Run 039
   * - bank setup at SS, hold at FF
     - +35.7 ps, +4.2 ps
     - +35.7 ps, +4.2 ps
   * - top setup at SS, hold at FF
     - +40.1 ps, +2.8 ps
     - +34.9 ps, +4.5 ps
   * - bank cell area, power at TT
     - 4,387.1 um2, 58.974 mW
     - 4,387.1 um2, 58.974 mW
   * - top cell area, power at TT
     - 9,122.8 um2, 271.65 mW
     - 9,119.1 um2, 271.75 mW
   * - hold buffers, bank and top
     - 827, 890
     - 827, 1,090
   * - ``wire_cap``, bank and top
     - 66.7%, 76.4%
     - 66.7%, 77.8%
   * - ``preroute_slack`` at the top, worst at placement, tree, global route
     - +143.6, +172.9, +139.2 ps
     - +140.8, +206.1, +156.5 ps
   * - the same, mean at global route; fill bus endpoints among the 200
     - +30.1 ps; 34
     - +13.4 ps; 4
   * - port skew at SS, top
     - 31.4 ps
     - 24.8 ps
   * - clock insertion and skew, flat, SS
     - 478.6 ps, 51.4 ps
     - 468.4 ps, 58.5 ps
   * - flat setup at SS, hold at FF
     - +35.7 ps, +4.8 ps
     - +35.7 ps, +4.3 ps

CI (``.ci/run`` with an empty HOME) passed on a clean clone of cc4a99e in
14.2 minutes.
