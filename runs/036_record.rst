==================
Run 036: record run
==================

Run 036 was the record run of release 1.2's flow: ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` at commit 9b973a9, in the working build folder (the
layout stages rebuilt from their inputs at eight threads). Both levels signed
off and wrote their figures to ``runs/signoff.csv``::

    SIGNOFF PASS l15_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS l15: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures, against release 1.1's record (run 023):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - Release 1.1
     - Run 036
   * - bank setup at SS, hold at FF
     - +41.3 ps, +2.7 ps
     - +35.7 ps, +4.2 ps
   * - bank cell area, workload power at TT
     - 4,395.55 um2, 58.9794 mW
     - 4,387.06 um2, 58.9744 mW
   * - top setup at SS, hold at FF
     - +47.1 ps, +4.1 ps
     - +40.1 ps, +2.8 ps
   * - top cell area, workload power at TT
     - 9,104.9 um2, 271.748 mW
     - 9,122.82 um2, 271.652 mW

``make signoff`` then ended in error on the same two own checks as release
1.1; every other own check passed:

* ``wire_cap``: 66.7% of the bank's 3,691 compared nets and 76.4% of the
  top's 18,455 within 15% (release 1.1: 67.2% and 77.2%).
* ``preroute_slack``, worst endpoint over routed at placement, tree and
  global route: bank +117.1, +25.1 and -15.2 ps (24, 0 and 0 endpoints over
  30 ps); top +143.6, +172.9 and +139.2 ps (130, 63 and 72 over). At the
  top's global route stage the fill bus leads (34 endpoints, +76.5 ps on the
  mean, +81.0 ps of it in the data path).
