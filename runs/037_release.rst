=====================
Run 037: release 1.2
=====================

Run 037 built release 1.2, commit 03b3262, from a clean clone with an empty
build folder at eight threads, and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` and then ``make handoff THREADS=8``. Both levels
signed off with the release bars, with the lock and the record compared::

    SIGNOFF PASS l15_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS l15: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every recorded figure equalled run 036's. ``make signoff`` then ended in
error on the own checks ``wire_cap`` (66.7% of the bank's nets and 76.4% of
the top's within 15%) and ``preroute_slack`` (bank +117.1, +25.1 and
-15.2 ps; top +143.6, +172.9 and +139.2 ps at placement, tree and global
route); the other seven own checks passed with run 036's figures.

``make handoff`` wrote 22 views with a clean manifest at 03b3262 (a first
handoff in the same clone read the tree as changed, because the layout
pictures had been drawn there in the meantime; the pictures were put back
and the handoff run again). ``make hold-census`` on the release build: 890
hold buffers at the top and 827 in the bank, none off the kit's list.
``make pictures`` drew the layout pictures in ``doc/images``.

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1
   :widths: 34 24 24

   * - Figure
     - Run 024
     - Run 037
   * - bank setup at SS, hold at FF
     - +41.3 ps, +2.7 ps
     - +35.7 ps, +4.2 ps
   * - top setup at SS, hold at FF
     - +47.1 ps, +4.1 ps
     - +40.1 ps, +2.8 ps
   * - bank cell area, power at TT
     - 4,395.5 um2, 58.979 mW
     - 4,387.1 um2, 58.974 mW
   * - top cell area, power at TT
     - 9,104.9 um2, 271.75 mW
     - 9,122.8 um2, 271.65 mW
   * - hold buffers, bank and top
     - 824, 848
     - 827, 890
   * - hold buffers off the list, bank and top
     - 30, 4
     - 0, 0
   * - ``wire_cap``, bank and top
     - 67.2%, 77.2%
     - 66.7%, 76.4%
   * - port skew at SS, top
     - 25.6 ps
     - 31.4 ps
   * - clock insertion and skew, flat, SS
     - 481.3 ps, 47.6 ps
     - 478.6 ps, 51.4 ps
