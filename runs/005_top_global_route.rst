=========================================
Run 005: global routing of the top
=========================================

The first global route of the top, on the floorplan of run 001, stopped with
overflow::

    GRT-9012 49% of the die asks for more than detailed routing can fill,
             up to 684% near (392.2, 85.5) um
    GRT-1285 3244 nets must cross the edge of the area from (0.0, 0.0) to
             (248.5, 228.2) um, but ... the router counts 2560 tracks

Only M7 crosses the partitions, and it runs north-south, so every east-west
wire of the top runs in the spine on M2, M4 and M6. A count of the nets that
cross a north-south cut found 3,170 at the centre channel, 2,502 at x = 300 um
and 3,418 at the east banks' pins, against about 2,560 tracks in a 52 um
spine. Most of them are internal: the fill buses to banks 0 and 2 alone are
1,024 bits. Five causes were found and mended one after the other, each from
the congestion map and the nets named in it.

* Spine height. The spine is now 81 um, which gives about 3,980 tracks across
  a cut; the die is 475.2 by 257.0 um (1.85:1). The spine's own M6 straps went
  from 5.4 to 10.8 um, since the top's cells draw little there.
* Channels. Port buffers of the core pins were legalized into the channels
  beside the partitions, up to 62 um from their pins, and their wires then
  had to run east-west where no layer does (954 nets for 612 tracks across
  the south centre channel). The channels now keep rows only within the
  spine and, in the west channel, beside the corner pins, 40 um clear of the
  south edge.
* Fill region. The placement region of the fill and AXI registers took 7,500
  um2 of the taller spine for 407 um2 of registers and kept all other cells
  out, so the port logic of cores 3 and 7 and the AXI port buffers stood west
  of it. The region now starts 10 um west of the west fill SRAM, the AXI port
  buffers join its group, and of the AR side only the output register is in
  it, since the AR queues had drawn 549 nets past the fill SRAMs. The pins of
  cores 3 and 7 keep to the west part of their quarter, above their logic.
* Pins in line with straps. The top grid stops its M7 straps 2.2 um short of
  the north and south edges, so the pin placer's test for straps that reach
  the edge found none, and pins stood in line with them. The remaining 183
  overflowing gcells were all such pins. Straps within 5 um of an edge now
  count.
* Crosstalk buffering. With the floorplan mended, the repair after global
  routing inserted 39,152 buffers on 32,744 nets into and over the partitions
  (RSZ-9972), which no limit asks for, and the incremental route overflowed.
  That repair is off at the top.

.. list-table::
   :header-rows: 1

   * - Step
     - Overflowing gcell edges
     - Worst spot
   * - Floorplan of run 001
     - 237,205
     - 684%, east banks' pins
   * - Spine of 81 um
     - 9,731
     - 251%, north centre channel
   * - Channels without rows
     - 9,512
     - 270%, fill region's west edge
   * - Fill region of 10 um, AXI buffers in it
     - 229
     - 208%, core pins at the edges
   * - Pins clear of straps, no crosstalk buffers
     - 0
     -

After global routing the top reads -83.0 ps of setup at the slow corner
(TNS -5.7 ns) and +1.3 ps of hold at the fast one. The worst ends are the
fill SRAMs' write data from ``axi_rdata`` (480 ps budget, 10% SRAM derate)
and the response outputs of core 4 (360 ps budget); both need the RTL or the
budgets, not the layout. The spine height and the die ratio depart from the
specification's floorplan and need its review.
