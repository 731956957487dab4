================================================================
Run 032: the setup repair's own hold buffers taken out again
================================================================

Run 030 showed that the top's setup repair at global routing runs hold
passes of its own, which put in 604 buffers of any kind in run 026 and which
the flow kept (moved onto ``BUFx2`` and marked dont-touch). Run 032 took them
out again after each setup repair (``remove_buffers`` on the ``hold`` cells
that the call added), so that hold is left to the flow's own repair, which
draws from the kit's list and pads only ends that miss. Run 026's flow
otherwise, at eight threads, in a copy of the project.

* Bank: 851 hold buffers, none off the list.
* Top: setup repair's own buffers taken out: 19 at the tree stage, 255 at
  global routing. The flow's hold repair put in 865 at the tree stage and 197
  at global routing. ``make hold-census``: 1,107 hold buffers, 3 of them
  ``BUFx4`` from the routed stages' repair.
* Top, flow: setup -45.1 ps at the tree stage, +16.7 ps at global routing,
  -66.8 ps at the first routed extraction, +25.0 ps after the ECO; cell area
  9,299.2 um2 (2.1% over release 1.1's).
* Top, sign-off with ``--only parasitics,slack,electrical,power``: setup
  +31.1 ps, hold +1.9 ps, the top's own cells 36.829 mW.

Not kept: the hold buffers stay over release 1.2's bound (932) and the area
over 2%; the tree stage pads 865 ends, most of them SRAM inputs.
