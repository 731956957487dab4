======================================
Run 017: clean sign-off of both levels
======================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone of
commit b93b032 with an empty build folder. It built both levels to GDS and
signed off the bank::

    SIGNOFF PASS l15_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The top's sign-off then failed its crossings check::

    fail unlisted/shift: 642 crossings with no [[crossing]] entry: presetn (asynchronous)
    to u_reset.u_apb_core_sync.stage2 (clk), ...

With ``scan_en`` free in shift the functional paths are open there, and
``test_mode`` takes both resets around their synchronizers. The top's
sign-off configuration gained shift entries (commit 9f238f6), which no layout
stage reads. The run was stopped, the clone brought to 9f238f6, and the top's
sign-off and the own checks were run on the same build
(``signoff run signoff/l15.toml -j 8 --record`` and ``make own-checks``)::

    SIGNOFF PASS l15: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` had nothing to compare in the clone. The figures were recorded into
``runs/signoff.csv``.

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
   * - Setup WNS, SS, shift
     - +4.41 ns
     - +362.0 ps
   * - Clock latency, skew, port skew, slew at TT
     - 180 ps, 21 ps, 14 ps, 36.7 ps
     - 430 ps, 34 ps, 21 ps, 41.3 ps
   * - IR drop, VDD and VSS
     - 0.46%
     - 1.62% and 1.89%
   * - Power, workload, TT
     - 59.0 mW
     - 275.1 mW
   * - Synthesized cells
     - 23,595
     - 38,136
   * - Die
     - 227.232 x 88.02 um
     - 475.2 x 257.04 um, 122,145 um2

Own checks on that output:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func and shift
     - pass, +13.0 ps setup (func SS), +2.5 ps hold (FF); scan_en reaches
       42,765 of 42,765 scan enables, setup +2.39 ns, hold +349 ps
   * - clock tree, flat
     - pass, insertion 477.9 ps and skew 43.4 ps at SS
   * - utilization and top channels
     - pass, bank 55.1%; every gap over 12 um holds 16% to 28% logic
   * - SLVT share
     - pass, 0% and 22.1%
   * - IR sum
     - pass, 2.08% VDD and 2.36% VSS
   * - wire capacitance after global routing
     - fail, 65.5% and 76.9% of nets within 15%
   * - pre-route slack
     - fail, see below
   * - scan shift and reset_x
     - pass

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank mean / 90th / worst
     - Top mean / 90th / worst
   * - placement
     - -6.7 / +1.4 / +75.9 ps
     - +74.3 / +101.5 / +148.8 ps
   * - clock tree
     - -42.4 / -34.1 / +37.7 ps
     - -438.7 / -422.7 / +182.4 ps
   * - global route
     - -26.6 / -17.7 / -13.3 ps
     - -11.2 / -3.2 / +157.8 ps

The bank misses at one endpoint, the enable of a clock gate whose cone the
repair after global routing rebuilt for area. At the top 190 of the 200
worst endpoints are input ports, whose hold buffers no stage before global
routing holds, and the worst after the tree are the fill bus from
``u_fill0`` to the spine fill registers of bank 0. Both targets stay in
``signoff/pending``. The top's setup and hold margins (+4.1 and +2.5 ps) are
thin; no ECO beyond the flow's own was needed.
