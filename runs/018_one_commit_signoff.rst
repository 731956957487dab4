==============================================
Run 018: sign-off of both levels at one commit
==============================================

Run 017 built both levels at commit b93b032 and signed off the top at
9f238f6. This run repeats the whole sign-off at one commit, 3e1da68, from a
clean clone with an empty build folder, with the release bars, so that the
record of run 017 is held to a second build::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

A first start with ``--record --release`` was refused before any check ran::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Both levels passed, the lock and the record included (the clone stood beside
the locked limits, so ``lock`` compared them)::

    SIGNOFF PASS l15_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS l15: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals run 017's: the layouts come out the same at eight
threads. The whole run took 87 minutes (bank flow 2, bank sign-off 12, top
flow 9, top sign-off 45, own checks 19).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l15_bank``
     - ``l15``
   * - Setup WNS, SS, func
     - +54.2 ps
     - +4.1 ps
   * - Hold WNS, FF
     - +11.0 ps
     - +2.5 ps
   * - Power, workload, TT
     - 59.0 mW
     - 275.1 mW
   * - Synthesized cells
     - 23,595
     - 38,136
   * - Cell area
     - 4,595.1 um2
     - 10,828 um2

The own checks gave the results of run 017: flat timing, clock tree (477.9 ps
insertion, 43.4 ps skew at SS), utilization and channels, SLVT share, IR sum,
scan shift and reset_x pass, and ``wire_cap`` (65.5% and 76.9%) and
``preroute_slack`` (bank +75.9 ps at placement, top +148.8, +182.4 and
+157.8 ps) fail as listed in ``signoff/pending``.

The bank's mutation check passed its bar with one survivor, which run 017
had also left and the README had not stated::

    note: survivor 11 (all): rtl/l15_bank_mshr.sv:137: bit 3 of 'entry_slots[e]' stuck at 0, in the logic of u_mshr.entry_slots

Commit 4d24b27 adds the scenario that catches it (``test=pins``, merged
lines keep the pin of the draw that allocated them). The review of the east
end (Design review, Closure review, F1) was taken up again on this layout
and led to the clock change of run 019.
