==========================================
Runs 045 and 046: record and release 1.2.3
==========================================

Run 045
=======

Run 045 was the record run of commit 5343c77 (``make signoff THREADS=8
SIGNOFF_FLAGS=--record``), with the reset pins bounded (run 042) and the fill
SRAMs' clock drivers sized (run 044). Its top layout equalled run 044's.
Both levels signed off::

    SIGNOFF PASS l15_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS l15: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are committed in ``runs/signoff.csv`` (commit 38664e5). The own
checks then ran on its output: ``wire_cap`` (65.1% and 77.6%) and
``preroute_slack`` (top +194.8, +208.2 and +174.8 ps) failed, and the other
eight passed, the new ``reset_paths`` among them. ``make hold-census`` on
its build counted 769 hold buffers at the top (tree stage 757, global route
8, routing 1, ECO 3; inputs 435, register paths 209, SRAM pins 123, scan 2)
and 907 in the bank, none off the kit's list and none SLVT.

Run 046
=======

Run 046 built release 1.2.3, commit 38664e5, from a clean clone with an
empty build folder at eight threads, and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` and then ``make handoff THREADS=8``::

    SIGNOFF PASS l15_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS l15: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed at both levels, so every recorded figure equalled
run 045's, and so did the own checks' logs. ``make signoff`` then ended in
error on the own checks ``wire_cap`` (65.1% and 77.6%) and
``preroute_slack`` (bank +32.8 ps at placement; top +194.8, +208.2 and
+174.8 ps); the other eight passed, ``reset_paths`` among them. ``make
handoff`` wrote 22 views with a clean manifest at 38664e5; both of the top's
hand-off constraint files enable the timer's clear and preset arcs. ``make
pictures`` on run 045's build, whose layouts equal this run's, drew the
pictures in ``doc/images``.

.. list-table:: Release 1.2.2 against release 1.2.3
   :header-rows: 1
   :widths: 34 24 24

   * - Figure
     - Run 041
     - Run 046
   * - top setup at SS, hold at FF
     - +47.2 ps, +6.4 ps
     - +33.8 ps, +6.6 ps
   * - top setup in shift at SS
     - +428.5 ps
     - +590.6 ps
   * - top cell area, power at TT
     - 9,133.1 um2, 272.04 mW
     - 9,134.2 um2, 271.76 mW
   * - synthesized cells, top
     - 36,767
     - 36,967
   * - hold buffers, bank and top
     - 907, 1,049
     - 907, 769
   * - ``wire_cap``, bank and top
     - 65.1%, 78.1%
     - 65.1%, 77.6%
   * - ``preroute_slack`` at the top, worst at placement, tree, global route
     - +188.4, +198.2, +156.8 ps
     - +194.8, +208.2, +174.8 ps
   * - the same, mean at global route; fill bus endpoints among the 200
     - +16.8 ps; 27
     - +29.2 ps; 45
   * - port skew and clock skew at SS, top
     - 26.7 ps, 42.6 ps
     - 31.8 ps, 51.2 ps
   * - clock insertion and skew, flat, SS
     - 481.1 ps, 53.3 ps
     - 461.5 ps, 53.4 ps
   * - flat setup at SS, hold at FF
     - +47.4 ps, +4.1 ps
     - +33.8 ps, +5.1 ps
   * - SLVT share at the top
     - 7.8%
     - 8.9%
   * - ``rst_n`` to the core outputs, to the L2 outputs, ``presetn`` to the
       APB outputs, worst at SS
     - not timed
     - 481.0 ps, 390.7 ps, 311.4 ps (bounds 549 ps, 429 ps, 6.0 ns)

The bank's figures equal release 1.2.2's. CI (``.ci/run`` with an empty HOME) passed on a clean clone of 38664e5 in
15.8 minutes, beside this run.
