============================================================
Run 030: whose hold buffers the top's global route stage adds
============================================================

Run 026's top carried 1,615 hold buffers (``make hold-census``), against 848
in release 1.1: 456 of them into the partitions' pins, all from the global
route stage, where the census measured a median hold slack of +29.8 ps at
those pins without any buffer. The stage's log shows why: its setup repair
started at -125.2 ps (release 1.1: -28.9 ps) and ran four hold passes of its
own, which put in 189, 19, 73 and 323 buffers of any kind; the flow's own hold
repair added 261 after them.

To tell whether the new layer table caused it, run 030 ran the top's global
route stage alone on run 026's clock tree database with release 1.1's table
(the tool's own crowding factors). Its setup repair started at -120.0 ps and
its own hold passes put in 155, 17, 75 and 426 buffers. So the table is not
the cause: the clock tree database that reaches global routing holds a miss
of over 100 ps that the global route's wires show, led by
``u_axi_ar.ar[33]``, and the setup repair's hold passes follow it.
