====================
Run 020: release 1.0
====================

Release 1.0 is commit 8634a53: the flow of run 019, the scenario of
``test=pins`` that catches the bank's last surviving mutant, and the record of
run 019 in ``runs/signoff.csv``. It was built from a clean clone with an
empty build folder, at eight threads, and signed off with the release bars::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release
    make handoff THREADS=8

    SIGNOFF PASS l15_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS l15: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lock and the record checks ran and passed: the layouts equal run 019's,
figure for figure, and the own checks' logs are the same files. The sign-off
and own checks took 92 minutes, and ``make handoff`` then wrote its 22 files
in 20 s from the built stages::

    manifest: 22 files at 8634a53d4530, build/handoff/manifest.json

The manifest marks the tree clean. ``make pictures`` drew the layout
pictures in ``doc/images`` from this run. CI (``.ci/run``) passed on a clean
clone of the same commit in 17 minutes, beside the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``l15_bank``
     - ``l15``
   * - Setup WNS, SS, func
     - +54.2 ps
     - +18.2 ps
   * - Hold WNS, FF
     - +11.0 ps
     - +4.1 ps
   * - Setup WNS, SS, shift
     - +4.41 ns
     - +297.7 ps
   * - Mean clock arrival at the port registers, SS / TT / FF
     - 180 / 133 / 107 ps
     - 436 / 342 / 288 ps
   * - Clock skew, port skew (SS), pin slew (TT)
     - 21.2, 13.9, 36.7 ps
     - 45.9, 25.5, 43.8 ps
   * - IR drop, VDD and VSS
     - 0.46%, 0.46%
     - 1.62%, 1.89%
   * - Power, workload, TT
     - 59.0 mW
     - 273.4 mW
   * - Synthesized cells, placed cells
     - 23,595, 29,309
     - 38,136, 64,060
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
     - pass, +26.6 ps setup (SS), +4.1 ps hold (FF); ``scan_en`` reaches
       42,765 of 42,765 scan enables
   * - clock tree, flat
     - pass, insertion 495.0 ps and skew 54.6 ps at SS
   * - utilization and top channels
     - pass, bank 55.1%; every gap over 12 um holds 15% to 28% logic
   * - SLVT share
     - pass, 0% and 11.2%
   * - IR sum
     - pass, 2.08% VDD and 2.36% VSS
   * - scan shift and reset_x
     - pass
   * - wire capacitance after global routing
     - fail, 65.5% (3,728 nets) and 78.3% (18,675 nets) within 15%
   * - pre-route slack
     - fail, see below

.. list-table::
   :header-rows: 1

   * - Stage
     - Bank mean / 90th / worst
     - Top mean / 90th / worst
   * - placement
     - -6.7 / +1.4 / +75.9 ps
     - +58.2 / +111.6 / +165.5 ps
   * - clock tree
     - -42.4 / -34.1 / +37.7 ps
     - -206.6 / +66.6 / +219.9 ps
   * - global route
     - -26.6 / -17.7 / -13.3 ps
     - -0.6 / +47.3 / +200.8 ps

The two correlation misses stay in ``signoff/pending`` with these figures.
The top's pre-route figures are worse than run 017's (+148.8, +182.4 and
+157.8 ps): with the fill SRAMs clocked earlier the routed slack rose, and 11
of the 200 worst endpoints are now read paths from the fill SRAMs (2 in run
017), whose fill bus gets its slew repairs only after global routing.
