==========================================
Run 031: repeaters on long wires at the top
==========================================

The nets behind the top's misses in runs 025 to 028 were long: the first
wire of the fill bus (29 to 34 fF), the last net into ``u_axi_ar.ar`` (34 to
44 fF), and the hops to ``core4_rsp_data`` (31 to 38 fF). Run 031 gave the
top's repairs before routing a longest unbuffered wire of 150 um, on run
026's flow, at eight threads, in a copy of the project.

It made the top worse and was stopped after global routing. The placement's
repair put in 1,742 buffers for slew and length, and its setup repair then
started at -258.2 ps. The tree stage ended at -79.9 ps (run 026: -10.5 ps),
and at global routing the setup repair started at -221.0 ps, its own hold
passes put in 1,585 buffers, and the stage ended at -102.1 ps with 9,268.9 um2
of cells. Not kept.
