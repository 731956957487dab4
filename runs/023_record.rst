========================================
Run 023: record run with the evened tree
========================================

Run 023 repeated the record run of run 022 with the top's tree evened out
against its 40 ps bound (commit 22d53cf): ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from a clean clone of commit aa06a7d with an empty
build folder, in 86 minutes. Both levels passed, and commit ebc602a holds
the figures that it wrote to ``runs/signoff.csv``::

    SIGNOFF PASS l15_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS l15: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    pass port_skew/func/SS/clk: 0.024722 ns (at most 0.04545), u_axi_ar.arvalid_q$_DFFE_PP_/CLK at 0.4513, mean 0.4266; 0 of 2508 port registers over

The bank's layout is the same as in run 022. The top's port skew fell from
53.0 to 24.7 ps, its setup rose from +37.0 to +47.1 ps and its hold moved
from +5.4 to +4.1 ps. The own checks then ran and ended with the two listed
misses, so ``make signoff`` ended in error::

    own checks on final data: failed: own-check-wire-cap own-check-preroute-slack

Run 024, the release run, gives every figure of this layout.
