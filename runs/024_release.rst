====================
Run 024: release 1.1
====================

Release 1.1 is commit ebc602a: the flow of runs 021 and 023, the derated
SRAM checks, and the record of run 023 in ``runs/signoff.csv``. It was built
from a clean clone with an empty build folder, at eight threads, and signed
off with the release bars::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release
    make handoff THREADS=8

    SIGNOFF PASS l15_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS l15: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own checks on final data: failed: own-check-wire-cap own-check-preroute-slack

The lock and the record checks ran and passed: the layouts equal run 023's,
figure for figure. ``make signoff`` ended in error on the two own checks that
stay in ``signoff/pending``, as release 1.0's did; the own checks' logs are
the same files as run 023's. ``make signoff`` took 76 minutes from the empty
build folder, and ``make handoff`` then wrote its views from the built stages
in 14 s, with the tree marked clean::

    manifest: 22 files at ebc602a5a39d, build/handoff/manifest.json

``make hold-census`` and ``make pictures`` ran on this build afterwards. CI
(``.ci/run``) passed on a clean clone of the same commit in 16.7 minutes,
beside the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l15_bank``
     - ``l15``
   * - Setup WNS, SS, func
     - +41.3 ps
     - +47.1 ps
   * - Hold WNS, FF, SRAM checks derated
     - +2.7 ps
     - +4.1 ps
   * - Setup WNS, SS, shift
     - +4.69 ns
     - +531.9 ps
   * - Mean clock arrival at the port registers, SS / TT / FF
     - 179 / 133 / 108 ps
     - 427 / 329 / 274 ps
   * - Clock skew, port skew (SS), pin slew (TT)
     - 22.3, 12.3, 35.3 ps
     - 41.7, 25.6, 42.4 ps
   * - IR drop, VDD and VSS
     - 0.46%, 0.46%
     - 1.62%, 1.89%
   * - Power, workload, TT
     - 59.0 mW
     - 271.7 mW
   * - Cell area
     - 4,395.5 um2
     - 9,104.9 um2
   * - Synthesized cells, placed cells
     - 23,349, 26,679
     - 36,767, 48,099
   * - Hold buffers (census), SLVT among them
     - 824, 0
     - 848, 0
   * - Mutants caught, first and control draw
     - 30 of 30 (one more proved equivalent), 20 of 20
     - 30 of 30, 20 of 20
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 99.6%

Own checks on this output:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func and shift
     - pass, +41.2 ps setup (SS), +3.3 ps hold (FF); ``scan_en`` reaches
       42,765 of 42,765 scan enables
   * - clock tree, flat
     - pass, insertion 481.3 ps and skew 47.6 ps at SS
   * - utilization and top channels
     - pass, bank 54.1%; every gap over 12 um holds 15% to 25% logic
   * - SLVT share
     - pass, 0% and 8.6%
   * - IR sum
     - pass, 2.08% VDD and 2.35% VSS
   * - scan shift and reset_x
     - pass
   * - wire capacitance after global routing
     - fail, 67.2% (3,687 nets, 1 left out) and 77.2% (18,700 nets, 112 left
       out) within 15%
   * - pre-route slack
     - fail, see below

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank mean / 90th / worst
     - Top mean / 90th / worst
   * - placement
     - +17.9 / +27.4 / +79.9 ps
     - +20.1 / +70.3 / +133.0 ps
   * - clock tree
     - -2.4 / +5.7 / +10.9 ps
     - +20.2 / +96.5 / +146.6 ps
   * - global route
     - -22.6 / -19.0 / -14.7 ps
     - +20.2 / +74.2 / +139.1 ps

At the top 35 of the 200 worst endpoints are read paths from the fill SRAMs
into the spine fill registers, whose data paths read 80.6 ps better on
average at global route than routed; the hold buffers no longer appear among
the causes. The bank's placement misses at seven SRAM and register inputs.
