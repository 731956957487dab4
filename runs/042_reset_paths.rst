=====================================
Run 042: reset pins to gated outputs
=====================================

Run 042 built the top twice at four threads, each from a clean checkout with
the bank of the same sources, and signed off each with ``signoff run
signoff/l15.toml --only parasitics,slack`` (``electrical`` too for the
second):

* before: commit 0e99b48, whose layout sources are those of release 1.2.2;
* after: the same with the constraints of commit d8c2686, which enable the
  timer's clear and preset arcs and bound ``rst_n`` in func to the gated
  handshake outputs (specification, Port timing).

Before
======

The sign-off matched release 1.2.2 (setup +47.2 ps at SS, hold +6.4 ps at
FF). Its setup reports at SS and FF name no path from ``rst_n`` or
``presetn``: with the arcs off the timer does not carry a synchronizer's
clear to its output, and the paths that it does find from the pins, through
the synthesized test bypass, start at a pin with no input delay and end at
an output whose only bound is its clocked budget, so they are unconstrained
and not reported. The own check ``reset_paths`` of commit d8c2686, run on
this sign-off output with its committed constraints, fails because the
constraints leave the clear and preset arcs off.

Timed with the arcs on (a session of the check's script with the new
constraints on the same netlist and extraction), the worst paths were:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14

   * - Path
     - SS
     - FF
     - Bound
   * - ``rst_n`` to ``core3_rsp_valid``
     - 684.6 ps
     - 401.7 ps
     - 549 ps
   * - ``rst_n`` to ``axi_rready``
     - 558.0 ps
     - 333.6 ps
     - 429 ps

No repair had worked on them: by the flow's extraction ``rst_n`` reached
the synchronizers through a ``BUFx2`` and a ``BUFx4`` with five loads,
210 ps from the pin, with slews of 89 to 138 ps, since only the slew and
capacitance repairs saw the net.

After
=====

The flow repaired the paths from global routing on (rebuffered onto
``INVx8`` and ``BUFx12f``, SLVT among them; the SLVT share stayed 7.8%).
The sign-off passed parasitics, slack (48 of 48 items) and electrical, with
top setup +32.6 ps at SS and hold +5.3 ps at FF. Its setup reports at SS and
FF now list the paths from ``rst_n`` in the path group ``path delay``; at SS
the worst is ``rst_n`` to ``axi_rready`` with 34.0 ps of slack, through
``u_reset.u_core_sync.stage2``'s clear (75.9 ps). ``reset_paths`` passed:

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 14 14

   * - Path
     - Mode
     - SS
     - FF
     - Bound
   * - ``rst_n`` to ``coreN_req_ready``, worst ``core3``
     - func
     - 485.4 ps
     - 298.2 ps
     - 549 ps
   * - ``rst_n`` to ``coreN_rsp_valid``, worst ``core7``
     - func
     - 510.1 ps
     - 318.2 ps
     - 549 ps
   * - ``rst_n`` to ``axi_arvalid``, ``axi_rready``
     - func
     - 395.0 ps
     - 257.4 ps
     - 429 ps
   * - ``presetn`` to ``pready``, ``pslverr``
     - func
     - 311.6 ps
     - 148.2 ps
     - 6.0 ns
   * - either pin to every output above
     - shift
     - 510.1 ps
     - 318.2 ps
     - 6.0 ns

The top's setup slack fell from +47.2 to +32.6 ps and its hold slack from
+6.4 to +5.3 ps; both are met, and the change was kept.
