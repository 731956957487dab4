==================================================
Run 013: skew estimates, full hold repair, reroute
==================================================

The tree stage now repairs hold in full (``-max_buffer_percent 60``), the
skew between registers (20 ps bank, 40 ps top) is added to setup
uncertainty before the tree, and global routing keeps a margin of 10 ps.

The bank came out with its worst placement gap at an ICG enable, +87.8 ps:
before the tree its clock pin was ideal with the registers, while the routed
tree clocks a gate about 60 ps ahead of its registers. The tree stage read
+47.6 ps, mostly on SRAM inputs.

The top stopped at the fill stage::

    fill: 25 router violations
    violation type: Short  srcs: net:core4_rsp_data[18] inst:u_bank2  on Layer M6

The detailed route had left 10 cut spacing faults, 14 shorts and one metal
spacing fault beside ``u_bank2`` under the south pins, and the route stage
does not stop on markers. It now gives the marked nets new wires and routes
them again, up to three times, before it saves the stage.
