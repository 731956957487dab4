===========
Layout flow
===========

.. sectnum::

Levels and stages
=================

boxelder-l15 is hardened in two levels on ASAP7 at 909 ps. The bank partition
``l15_bank`` is built first, and the top ``l15`` places it four times by its
routed abstract, timing views and GDS. Both levels run the same stage
scripts of ``flow/scripts``, each with its own settings, floorplan, pins, grid
and clock tree under ``flow/l15_bank`` or ``flow/l15``, its constraints under
``constraints`` and the shared wire and margin files of ``flow/common``. All
output is written to ``build/LEVEL``.

Each stage is a make target ``LEVEL-STAGE`` (for example ``make
l15_bank-clock_tree``) and runs the stages before it where their inputs have
changed. Every layout stage saves its database together with a DEF and a
Verilog netlist under the checkpoint name given below, because the pictures,
the layout check, the GDS merge and the sign-off read DEF. The stages run in
the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Stage
     - Work
     - Checkpoint
   * - ``synth``
     - synthesis at the slow corner with LVT and RVT cells, register names of
       the RTL kept, a clock gate added for every enable of 8 bits or more, the
       top with ``l15_bank`` as a black box
     - ``1_synth.v``, and ``1_synth.sync`` listing the synchronizer instances
   * - ``floorplan``
     - die, macros, fill and AXI placement region (top), halos, taps and
       endcaps
     - ``2_1_floorplan``
   * - ``power_grid``
     - supply connections, rails, straps and macro grids
     - ``2_2_power_grid``
   * - ``pins``
     - pins of the level, after the grid so that they keep clear of its straps
     - ``2_3_pins``
   * - ``scan_swap``
     - flops replaced by their scan twins, clock gates moved to ``scan_en``
     - ``2_4_scan_swap``
   * - ``place_initial``
     - global placement by wire length alone, to order the chains
     - ``3_1_place_initial``
   * - ``scan_stitch``
     - chains stitched by location
     - ``3_2_scan_stitch``, ``3_2_scan_chains.txt``
   * - ``place_global``
     - timing-driven global placement
     - ``3_3_place_global``
   * - ``place_detail``
     - a buffer at every port, repair of slew, capacitance and setup, legal
       placement
     - ``3_4_place_detail``
   * - ``clock_tree``
     - clock tree, propagated clocks, scan chains ordered along the tree,
       repair at the slow and fast corners
     - ``4_1_clock_tree``, ``4_1_scan_chains.txt``
   * - ``global_route``
     - global routing and repair on the routes
     - ``5_1_global_route``, ``5_1_global_route.guide``
   * - ``detail_route``
     - detailed routing and repair on extracted wires
     - ``5_2_route``
   * - ``eco``
     - last repairs of timing and limits on the routed database
     - ``5_3_eco``
   * - ``fill``
     - fillers and decaps in every row gap
     - ``5_4_fill``
   * - ``final``
     - checks of the layout, extraction, reports and picture
     - ``6_final``, ``6_final.spef``
   * - ``gds``
     - cell layouts merged into the routed DEF, the bank's GDS into the top's
     - ``6_final.gds``

Further stages read the final database. The stages ``views_slow``,
``views_fast`` and ``views`` write one Liberty timing model per corner
(``views/LEVEL_slow.lib``, ``_fast`` and ``_typical``), and the slow session
also writes the abstract ``views/LEVEL.lef``. The stages ``sdc_func`` and
``sdc`` write the constraints as read on the routed level
(``6_final_func.sdc``, ``6_final_shift.sdc``). The stage ``report`` writes the
placed level's timing, utilization and picture from ``3_4_place_detail`` and
lies off the main line. At the top, ``bumps`` writes the power sources of
Power grid into ``reports/bumps.toml``. The top's floorplan waits for the
bank's views, and its GDS stage for the bank's GDS.

The groups below cover the usual builds.

.. list-table::
   :header-rows: 1
   :widths: 24 60

   * - Target
     - Builds
   * - ``make bank``
     - the bank through placement, with its report
   * - ``make top-placed``
     - the bank routed with its views, then the top through placement
   * - ``make bank-routed``
     - the bank's GDS, views and hand-off constraints
   * - ``make top-routed``
     - both levels to GDS, views and constraints, and the top's bump file
   * - ``make handoff``
     - the hand-off views of both levels under ``build/handoff/LEVEL``
   * - ``make signoff``
     - both levels to GDS from their sources, the sign-off of each and the
       project's own checks

A stage is redone when the content of its inputs changes. Its stamp under
``build/LEVEL/stamps`` holds the hashes of its scripts, settings, constraints
and the previous stamp, together with the tool versions and ``THREADS``. A
different thread count therefore rebuilds every stage. The output of each
stage is kept in ``build/LEVEL/logs/STAGE.log``.

Every constraint query must match something, so a misspelt name stops the
stage instead of leaving a path unconstrained. The placement, clock tree,
routing, ECO and final stages end with a check that stops on unconstrained
endpoints, unclocked registers, ports without a delay, combinational loops,
unconnected supply pins, and macros that are unplaced, turned, outside the
core or overlapping. The top's ``rst_n`` and ``presetn`` are exempt from the
input delay check, because they carry a maximum delay instead. The top's
constraints enable the timer's clear and preset arcs, so every stage times
and repairs the paths from those pins through the synchronizers'
asynchronous clear to the handshake outputs (specification, Port timing).
The report
stage and the stages from the clock tree to the final database also write
``reports/STAGE.summary.rpt`` with the die, cell count, utilization, cells per
Vt, worst and total slack per corner, clock latency and skew, and the count of
electrical violations.

Kit restrictions
================

The set-up script ``flow/setup/kit.tcl`` reads the installed ASAP7 platform
and writes ``build/kit/kit.tcl`` (``make kit``), which synthesis and every
layout stage source. It stops when a file, a cell or a don't-use pattern
that it expects is missing.

Libraries
---------

One Liberty file is taken for each cell group (INVBUF, SIMPLE, AO, OA, SEQ),
Vt and corner. Where the kit holds two dates, the older one is taken, because
it matches the characterization of the other groups. The corners are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 18 14 30

   * - Flow corner
     - Kit corner
     - Conditions
   * - slow
     - SS
     - 0.63 V, 100 C
   * - typical
     - TT
     - 0.70 V, 25 C
   * - fast
     - FF
     - 0.77 V, 0 C

The three SRAMs (``fakeram_256x128``, ``fakeram7_64x28``, ``fakeram7_64x256``)
have one view only, at 0.70 V and 25 C, which every corner reads.

Layers
------

Signals and clocks are kept to the layers below. M1 carries the cells' own
wiring and the rails.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 30

   * - Level
     - Signal routing
     - Clock routing
     - Power
   * - ``l15_bank``
     - M2 to M6
     - M4 to M6
     - M1, M2, M5, M6
   * - ``l15``
     - M2 to M7
     - M4 to M7
     - M1, M2, M5 to M9

M8 and M9 carry power only. The layout check fails on any wire above the
level's top signal layer.

Cells
-----

The restrictions name the cell lists below. Every list is checked against the
kit's slow Liberty and LEF files.

.. list-table::
   :header-rows: 1
   :widths: 16 36 40

   * - List
     - Cells
     - Reason
   * - don't use
     - ``DFFHQx4`` and ``DFFLQx4`` of every Vt
     - They have a Q output, while their scan twins have only QN.
   * - don't use
     - every fractional drive (``*xp*``, ``*x1p*``)
     - Barred for pin access, as in the platform's own list.
   * - scan twins
     - ``DFFHQN`` and ``DFFLQN`` of drive 1 to 3, each mapped to ``SDFH`` or
       ``SDFL`` of the same drive and Vt
     - A twin has the same D, CLK and QN pins, so the swap keeps the
       polarity of every flop.
   * - scan cells
     - every ``SDFH`` and ``SDFL``, drive 1 to 4
     - The repairs may size a twin up to drive 4, and the stitch must still
       find it.
   * - clock buffers
     - ``BUFx4``, ``BUFx8``, ``BUFx12``, ``BUFx16f``, LVT
     - LVT is the fastest flavour outside the SLVT cap.
   * - clock root
     - ``BUFx24``, LVT
     - Root of both trees, and the buffer inserted at the top's ``clk`` pin.
   * - clock gate
     - ``ICGx2``, LVT
     - Synthesis gates enables of 8 bits or more with it.
   * - hold buffers
     - ``HB1xp67`` to ``HB4xp67`` and ``BUFx2``, RVT
     - See below.
   * - ties
     - ``TIEHIx1``, ``TIELOx1``, RVT
     - Constants in synthesis.
   * - taps
     - ``TAPCELL``, RVT, every 25 um, also used as endcap
     -
   * - port driver
     - ``BUFx4``, RVT
     - Driving cell of every input in the constraints.
   * - fillers
     - ``FILLERxp5``, ``FILLER`` and ``DECAPx1`` to ``DECAPx10`` of every Vt
     - The filler placement matches each gap to the implant of its
       neighbours.

The platform's own don't-use list also bars the scan flops (``SDF*``) and
clock gates (``ICG*``). That list is not taken over, because scan and clock
gating need those cells, and the set-up script fails if a pattern would bar
one of them.

Every hold repair, at the tree, after global routing, after detailed routing
and in the ECO, draws from the hold buffer list alone. For the length of the
repair every other buffer is barred and the ``HB`` delay cells, which fall
under the fractional-drive bar, are freed. The new buffers are then marked
dont-touch, because a later setup repair would otherwise size them to other
buffers, SLVT among them. Hold repair pads only the ends that miss the
stage's hold margin. After global routing the hold repair runs before the
setup repair as well as after it: the setup repair ends with a hold pass of
its own that takes any buffer, and it padded every end that missed hold,
not only those that its sizing made worse (235 buffers on the top's 170
ends that missed on opening the stage in run 038). The pin access of the ``HB`` cells is checked by the
router and by the sign-off's DRC and LVS, which found no fault on them in the
release run.

Threshold voltage
-----------------

Logic is built from LVT and RVT cells, and SLVT cells may make up at most 25%
of the cells of each level. Synthesis reads LVT and RVT only. The layout
stages bar SLVT unless the level's ``place(slvt_repair)`` allows it, which is
0 for the bank and 1 for the top. Each stage summary stops the stage when the
share is above the cap. Run 046 ended with 0% SLVT in the bank and 8.9% at the
top, none of it in hold buffers.

Wire parasitics
===============

Both levels read one table of resistance and capacitance per layer,
``flow/common/layer_rc.tcl``. Each stage uses the estimate below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - Wire parasitics
   * - placement, clock tree
     - one value pair for signal wires and one for clock wires, per um of
       the Steiner tree; a wire has no layer yet, and nothing tells how
       crowded it will be
   * - global routing
     - each route layer by layer, each um priced between a lone and a
       crowded wire by how full the global route is along it (crowding
       factors)
   * - detailed routing, ECO, final
     - extraction with the kit's rules by the layout tool's older engine
       (below)

After global routing the estimate splits each net's length on a layer into a
lone part and a crowded part, by how full the global route's cells are where
it runs, and scales the layer's capacitance by one factor for each part. A
layer without factors takes the layout tool's own, 0.682 and 1.636, which
every table before release 1.2 used unseen (run 025). The stage hook sets
them from the table.

The table is generated by ``make layer-rc-fit RC_SOURCE=RUN`` after a whole
sign-off of both levels, from the sign-off's slow-corner extraction of the
routed nets. The flow's own estimates of the same stage databases are made
again with one layer at unit resistance and capacitance and every other at
none, once with the lone factor at 1 and the crowded one at 0 and once the
other way round, which gives each net's lone and crowded length on each layer
as the estimate draws it. The two capacitances and the resistance of each
layer are the least-squares fit of the relative error over signal nets longer
than 20 um, with a net paired only where both sides give it the same pins and
left out where a first plain fit is off by a factor of three. The fit keeps
the values before global routing unless ``RC_FIT_WIRES=1`` is given; they
are fitted to the Steiner estimate of placement in the same way, with the
resistance of the fitted layers weighted by the routed length of nets of
their kind. Vias keep the extraction rules' resistance per cut.
``fit_layer_rc.py --rewrite`` writes an earlier table again in this form
without fitting.

The table in use holds the values fitted to run 011, with the layout tool's
own crowding factors written out, so the estimates are those of release 1.1.
A table fitted with crowding factors to run 024 and measured on run 025
brought the share of nets within 15% after global routing from 67.2% to 72.7%
in the bank and from 77.2% to 78.4% at the top, but with it the top's global
route stage found misses that no other stage saw and padded them: the top's
hold buffers rose to between 1,107 and 1,852, against release 1.2's bound of
932 (runs 026 to 035). It is not in use; run 025 gives its values.

.. list-table::
   :header-rows: 1
   :widths: 22 24 24

   * - Layer
     - Resistance (kohm/um)
     - Capacitance (fF/um), factors 0.682 and 1.636
   * - M2
     - 2.06004e-2
     - 1.69653e-1
   * - M3
     - 2.61546e-2
     - 1.37889e-1
   * - M4
     - 1.83907e-2
     - 1.65812e-1
   * - M5
     - 2.00393e-2
     - 1.55572e-1
   * - M6
     - 1.50204e-2
     - 1.62680e-1
   * - M7
     - 1.27330e-2
     - 1.33953e-1
   * - signal wires before global routing
     - 1.88288e-2
     - 1.67062e-1
   * - clock wires before global routing
     - 2.09612e-2
     - 1.57907e-1

M1 carries no routed length and keeps the platform's value. M8 and M9 carry
only resistance (8.4e-3 and 8.9e-3 kohm/um), taken from the extraction
rules, because the platform leaves it at zero and power-grid analysis then
stops.

What limits the table
---------------------

``flow/setup/rc_error_split.py`` splits each compared net's error after
global routing into a length part (global-route length over routed length,
per layer) and a per-um part (the table's price of the routed length over the
extracted capacitance). On run 024 the length part is within 15% for 95% of
the bank's nets and 96% of the top's; the per-um part is not (61% and 32%,
with the table's crowding factors left out). The per-um part follows how
crowded a net is: its correlation with the extraction's coupling share is
+0.84 (bank) and +0.82 (top), and with the share of its global route that the
estimate counts as crowded +0.64 and +0.77. Even within one fifth of nets by
coupling share, the per-um part spreads over about 20% from the 10th to the
90th percentile, and at most 87% of such a fifth lies within 15% of its
median. Fitted crowding factors therefore bring the table nearer, but no
table that prices a layer by its global-route crowding reaches 90%. Run 025
gives the figures.

The layout tool can also forecast extraction from the kit's rules. Measured
on run 026 against the fitted table, the forecast brought 70.0% of the bank's
nets and 69.3% of the top's within 15% with the older engine (64.4% and
69.0% with the default one), against 72.4% and 78.4% for the fitted table,
so it is not used either.

Extraction of the routed stages
-------------------------------

The routed stages, the ECO and the final SPEF (from which the bank's timing
views are written) use the layout tool's extraction with the kit's rules. On
release 1.1's final layouts its default engine read net capacitance 9.2%
(bank) and 8.3% (top) above the sign-off's extraction on the median, and its
older engines 5.0% and 7.4%, with the 10th to 90th percentile narrowed from
1.03-1.17 to 1.02-1.09 in the bank (run 025). The flow uses the older engine.
The remaining gap is on the side of caution for setup: the routed repairs
buy about 5 to 7% of wire capacitance that the sign-off does not see, which
is part of why the final stage read setup 4.1 ps (bank) and 20.8 ps (top)
below the sign-off in run 046. For hold the bank's final stage read the
fast corner 1.2 ps worse than the sign-off (+3.8 ps against +5.0 ps), and
the top's 3.6 ps worse (+3.0 ps against +6.6 ps; release 1.2.2: 2.6 ps
better, release 1.2.1: 4.2 ps worse, release 1.2: 5.4 ps better).

Stage margins
=============

Each stage adds its setup margin to the constraints' 27 ps of setup
uncertainty, so that the stage reports its slack against the margin and
repairs to it. Hold, slew and capacitance margins are repair targets. Setup
and hold are in picoseconds, slew and capacitance in percent of each limit.
Release 1.2 derived the setup margins before routing again, per level,
as each stage's margin plus its mean gap over routed slack on the 200 worst
endpoints (run 026). The bank's (65, 70 and 0 ps) brought its tree and
global route stages within 30 ps of routed and raised its setup and hold
(run 027). The top's (80, 85 and 40 ps) were out of reach of its repairs,
and its routed setup fell to -70.8 ps (run 027). With the bank's alone, the
top's setup after the ECO fell to -231.8 ps on its output ports of
``u_rsp_net`` (run 028), while the same top met on the bank of run 026. So
both levels keep the margins above.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10

   * - Stage
     - Setup
     - Hold
     - Slew
     - Cap
   * - placement
     - 40
     - 0
     - 20
     - 10
   * - ``clock_tree``
     - 50
     - 10
     - 15
     - 10
   * - ``global_route``
     - 10
     - 5
     - 10
     - 10
   * - ``detail_route``
     - 5
     - 0
     - 5
     - 5
   * - ``eco``
     - 5
     - 5
     - 10
     - 10

The ECO repairs slew to 90% of each limit on its own extraction, which
reads capacitance 5 to 7% above the sign-off's. At 80% it found 144 nets of
the top over the margin, and its repair split each with a buffer and cut
the driver to x1, which made one fill bus path's data path 172 ps longer
than global routing had read it; at 90% it repairs 39 nets of the top, and
the sign-off's limits still pass (run 038).

At the top the placement repairs slew to half the limit instead of 80%. The
placement estimate reads the fill bus's wires in the spine 1.4 to 2.4 times
too fast against extraction (three in four of the bus's nets over 50 um up to
1.6 times), so its slew repairs otherwise came only in the ECO.

Before the tree the clocks are ideal with the arrivals below, taken from run
038's routed trees at SS (midway between early and late), and the skew is
added to the setup uncertainty. Every register's clock pin gets the
registers' arrival, since a latency on a gate's pin would reach the
registers behind it (80 ps early at the top before run 040), and a
partition's clock pin gets the top's share plus its view's own tree, which
the timers take off an ideal latency at that pin (runs/040_clock_plan.rst).
After the tree the second reading of the constraints unsets all of them.

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 18 14

   * - Level
     - Registers
     - Clock gates
     - Partition pins
     - Skew
   * - ``l15_bank``
     - 180 ps
     - 120 ps
     -
     - 20 ps
   * - ``l15``
     - 412 ps
     - 348 ps
     - 231 ps, plus 177 ps late and 144 ps early
     - 40 ps

The specification (Stage margins) derives each margin from the gap between
the stage's slack and the routed, extracted slack of the 200 worst endpoints.
The own check ``preroute_slack`` gives that gap for placement, the clock tree
and global routing, split by path class and cause.

Correlation
===========

Two targets hold the flow's estimates before detailed routing to the
sign-off's extraction of the routed layout (specification, Threshold voltage
and correlation). The own check ``wire_cap`` pairs each net over 20 um of the
flow's global-route estimate with the extracted net of the same pins, and
``preroute_slack`` compares each pre-route stage's setup slack with the
routed slack at the 200 worst routed endpoints. Nets that a repair after
global routing split with a buffer keep their name on the driver's stub, so
the wire check pairs a net only where both sides give it the same pins, by
instance and pin name. The release run, run 046, gave the figures below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 16

   * - Level
     - Nets over 20 um
     - Within 15%
     - Target
   * - ``l15_bank``
     - 3,725 (3 left out)
     - 65.1%
     - 90%
   * - ``l15``
     - 18,963 (89 left out)
     - 77.6%
     - 90%

The pre-route figures give how much better than routed each stage reads
(positive is optimistic). The target is at most 30 ps at every endpoint.

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 18 14 18

   * - Level
     - Stage
     - Worst
     - 90th percentile
     - Mean
     - Endpoints over
   * - ``l15_bank``
     - placement
     - +32.8 ps
     - +22.6 ps
     - -2.5 ps
     - 5
   * -
     - clock tree
     - -7.4 ps
     - -12.2 ps
     - -32.2 ps
     - 0
   * -
     - global route
     - -5.1 ps
     - -7.9 ps
     - -21.9 ps
     - 0
   * - ``l15``
     - placement
     - +194.8 ps
     - +130.8 ps
     - +52.3 ps
     - 104
   * -
     - clock tree
     - +208.2 ps
     - +123.6 ps
     - +48.6 ps
     - 105
   * -
     - global route
     - +174.8 ps
     - +101.4 ps
     - +29.2 ps
     - 75

Neither target is met. In the bank 5 endpoints read up to 32.8 ps better at
placement, SRAM outputs into the MSHR's tag fields, and the tree and global
route stages meet the target; until release 1.2.1 placement read up to
117 ps better, since the old clock plan set the registers behind clock gates
60 ps ahead of the rest (run 040). At the top the fill bus, from the fill
SRAMs to the spine fill registers, leads (45 endpoints, +124.8 ps on the
mean at placement, +91.8 ps at global routing, nearly all of it in the data
path); the spine's register paths follow (39 endpoints, +64.6 and +32.0 ps),
then the partition class (62 endpoints, +19.2 and +6.9 ps) and the ports (54,
+20.9 and +0.5 ps). Three of the ports are the paths from ``rst_n`` to the
handshake outputs, which read at most 16.5 ps better than routed at any
stage.
The bus's wires run as a
dense bundle (61% of their capacitance coupling) that the estimates
underprice. Release 1.2.1 turned ``u_fill0`` to face the spine and narrowed
the ECO's slew margin, which took the bus down to 4 endpoints (run 038);
with release 1.2.2's clock plan the placement stage no longer sets the
gated fill registers 80 ps ahead of the fill SRAMs, which had made its
repair work on the bus. Release 1.2 tried estimates with fitted crowding
factors and margins derived from these gaps; neither is in use (runs 025 to
035).

Clock trees
===========

The insertion delay from the top's ``clk`` pin to any sink may not exceed
595 ps, and the skew over all sinks of both levels may not exceed 100 ps. The
insertion is split as shown below (specification, Clock).

.. list-table::
   :header-rows: 1
   :widths: 56 14

   * - Segment
     - Budget
   * - top trunk, ``clk`` pin to each partition's clock pin
     - 300 ps
   * - partition tree, clock pin to every sink
     - 260 ps
   * - reserve
     - 35 ps

Each level builds its tree with the bounds below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 40

   * - Level
     - Skew bound
     - Slew aim
     - Layers
     - Sinks
   * - ``l15_bank``
     - 30 ps
     - 45 ps
     - M4 to M6
     - registers, clock gates and the 8 SRAMs
   * - ``l15``
     - 40 ps
     - 45 ps
     - M4 to M7
     - partition clock pins, spine registers and clock gates, the 2 fill
       SRAMs

The slew aim keeps register clock pins under the sign-off's 60 ps at the
typical corner. The bank's skew bound leaves most of the 100 ps to the top.
In the bank one tree drives the SRAMs' clock pins with the registers, so an
SRAM is clocked with the flops that feed it and its inputs need few hold
buffers.

At the top a ``BUFx24`` root is inserted in the west channel level with the
``clk`` pin and kept as placed. The tree is then built from the clock and not
from the root's net, because a tree built on a list of nets leaves the nets
behind the clock gates as single wires (run 004). The partitions count
with the insertion delay of their routed timing views, so the spine's
registers are clocked level with the registers inside the banks. The nets
from the root to the four partition clock pins form the trunk (five nets in
run 004). They get twice the width and spacing and are kept to M6 and M7.

The builder hangs the two fill SRAMs on a branch of their own, three buffers
below the branch of the read data slice's clock gates. At the fast corner the
derate on those unshared buffers let the SRAM clock pins meet hold 45 ps
after the slice registers that feed them, on top of the SRAMs' own 50 ps, and
hold repair filled the channel between the SRAMs with buffers. After the tree
each SRAM clock pin therefore moves up its branch to the earliest net that
arrives at the slow corner no more than 50 ps ahead of the slice registers'
mean (``tree(sram_lead)``), and the leaf buffers left without a load are
removed. The lead keeps the flat spread over all sinks inside 100 ps. The
driver of the net that takes an SRAM pin was sized without it, so it is
sized up along the kit's clock buffers until the slew at the SRAM pin is
within the tree's 45 ps (``tree(max_slew)``). In run 043 the ``BUFx4`` that
took ``u_fill1``'s pin gave it 74.5 ps of slew at SS, and ``u_axi_ar``'s
valid register, on a leaf below that buffer, stood 51.3 ps after the port
registers' mean, over the sign-off's 45.45 ps.

Once the constraints count from the built tree, the top's tree is evened out
against its 40 ps bound (``tree(even_skew)``). In run 022 the builder had
left the fill region's registers, port registers of the R channel among
them, 53 ps after the port registers' mean at SS behind two ``BUFx4``
stages, against the sign-off's port skew limit of 45.45 ps. Evened out, the
tree stage's registers span 383 to 436 ps at SS about a mean of 410 ps, and
the fill SRAMs stay 19 to 24 ps ahead of the read data slice. The bank keeps
its tree as built.

After the tree, buffers whose loads all stand in one placement region join
that region, the cells are legalized, and the constraints are read again with
propagated clocks, which moves the port budgets to the tree's mean arrival.
The latencies that stood for the tree on the registers, clock gates and
partition clock pins are removed first, because a second reading of the
constraints keeps them; with the registers' left in place (run 040, trial
T5) the bank's registers stayed ideal through the tree stage's repairs and
missed setup by 128 ps. Until release 1.1 the tree stage repaired the 12,958 registers behind
them at the top as ideal clocks, 395 ps late, and padded 2,169 output paths
that met hold by 68 ps or more.
Repair then runs at the slow and fast corners in one session, so that a hold
cure at the fast corner is paid for in setup at the slow one.

The measured trees are given below.

.. list-table::
   :header-rows: 1
   :widths: 46 20 26

   * - Figure
     - ``l15_bank``
     - ``l15``
   * - mean clock arrival at the registers, SS
     - 167 ps at the port registers (run 046)
     - 400 ps at the port registers (run 046)
   * - clock skew and port skew, sign-off
     - 25.3 ps, 16.1 ps (run 046)
     - 51.2 ps, 31.8 ps (run 046)
   * - clock pin slew, TT
     - 37.3 ps (run 046)
     - 44.9 ps (run 046)
   * - insertion from the ``clk`` pin, flat, SS
     -
     - 461.5 ps (run 046)
   * - skew over all sinks of both levels, flat, SS
     -
     - 53.4 ps (run 046)

Power grid
==========

Each level has M1 and M2 rails along the rows (0.018 um wide, 0.54 um pitch)
joined to M5 straps. The partition's straps are listed below, in
micrometres. Its supply pins are the M6 straps.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12

   * - Layer
     - Width
     - Spacing
     - Pitch
     - Offset
   * - M5
     - 0.120
     - 0.072
     - 2.700
     - 0.300
   * - M6
     - 0.288
     - 0.096
     - 2.700
     - 0.513

Each SRAM of the bank has a grid of its own, M5 straps that reach its M4
supply bars and join the M6 straps above. The data SRAMs' straps repeat every
2.7 um and lie 1.0 to 14.8 um from the macro's west edge. Core straps that
crossed a data SRAM near its pin edge put M4 via pads 27 nm from signal pins,
against the 40 nm rule (run 007). The tag SRAMs' straps repeat every 1.08 um,
because a tag SRAM is only 6 um tall and the core grid reached it through too
few vias. With these straps and the partition's M6 at 2.7 um in place of
5.4 um, the bank's drop fell from 0.90% to 0.46% (run 002).

The top's straps are listed below. Its supply pins are the M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12

   * - Layer
     - Width
     - Spacing
     - Pitch
     - Offset
   * - M5
     - 0.120
     - 0.072
     - 2.700
     - 0.300
   * - M6
     - 0.288
     - 0.096
     - 10.800
     - 0.513
   * - M7
     - 0.544
     - 0.192
     - 5.400
     - 2.000
   * - M8
     - 2.000
     - 1.000
     - 6.250
     - 1.000
   * - M9
     - 2.000
     - 1.000
     - 6.000
     - 1.000

The M6 pitch is twice the partition's, because the spine's east-west wires
need every M6 track that the top's small current can spare. M7 crosses the
whole die and reaches the partitions' M6 pins through vias, and keeps 76% of
its tracks for the core ports that cross the partitions. The M6 to M7 and M8
to M9 via arrays use cut pitches of 0.078 and 0.114 um, because the default
arrays break the deck's via spacing. The fill SRAMs are reached from the M5
straps. With M7 every 10.8 um and M8 and M9 every 12.5 and 10 um, the top read
3.29% of drop at the partitions (run 009), most of it along the partitions'
M6 pins and the M8 straps. M7 now repeats every 5.4 um, and M8 and M9 every
6.25 and 6 um with 2 um straps, the widest the kit allows (run 010).

The top is fed from the chip's bumps, one of each rail every 50 um. The VDD
bumps stand at (25 + 50 i, 25 + 50 j) um and the VSS bumps 25 um east of
them, which gives 45 bumps of each rail on the die. Each bump is modelled as
the points of its net's M9 straps under a 16 um pad, every 4 um along each
strap. A pair of straps takes 5 um and repeats every 6 um, so every pad
covers two whole straps of its net. The stage ``bumps`` (``make l15-bumps``)
writes these points for the sign-off and stops if a bump meets no strap of
its net. ``make signoff-l15`` fails when they differ from the committed copy
in the top's sign-off configuration.

The static drop limit of 3% of 0.63 V per rail is split between the levels as
shown below (specification, Power and IR drop).

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 36

   * - Level
     - Share
     - Drop
     - Run 010
   * - ``l15_bank``
     - 0.6%
     - 3.8 mV
     - 0.46%
   * - ``l15``
     - 2.4%
     - 15.1 mV
     - 1.62% (VDD), 1.90% (VSS)
   * - both
     - 3.0%
     - 18.9 mV
     - 2.08% (VDD), 2.36% (VSS)

The SRAM currents come from fixed powers of 5 mW per data SRAM, 1 mW per tag
SRAM and 6 mW per fill SRAM, 108 mW for all 34, and the logic power from the
workload run of the testbench.

Scan
====

Every scan flop is on one of the 21 chains below.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 40

   * - Chains
     - Level
     - Clock
     - Top ports
   * - 0 to 3
     - each bank
     - ``clk``
     - ``scan_in[4b+3:4b]``, ``scan_out[4b+3:4b]`` for bank b, through the
       top as wires
   * - 16 to 19
     - top
     - ``clk``
     - ``scan_in[19:16]``, ``scan_out[19:16]``
   * - 20
     - top
     - ``pclk``
     - ``scan_in[20]``, ``scan_out[20]``

The swap runs after the pins stage. Each flop that has a twin is replaced by
it with its D, CLK and QN nets and its placement region, and its scan enable
is connected to ``scan_en``. Synchronizer flops, listed by synthesis in
``1_synth.sync``, stay plain and off the chains, as do flops without a twin.
The stage log lists every sequential cell that was kept. Synthesis ties the
test enable of the clock gates it adds low, so every clock gate's test enable
is moved to ``scan_en`` and the freed tie cells are removed.

The chains are stitched after a global placement by wire length alone. Each
scan flop's clock is traced back through buffers, inverters and clock gates
to its clock port, and a flop on a clock without a chain stops the stage. The
flops of one clock are sorted west to east and split into strips of equal
count, one per chain in chain order. A chain runs north through the west half
of its strip in bands of 5 um, alternating direction in each band, and then
south through the east half, so it begins and ends at the south side of the
strip. The tie that holds ``scan_out`` low in the RTL is removed. Every scan
flop passes on QN, so a chain with an odd count inverts. The stage writes the
order of every chain to ``3_2_scan_chains.txt`` and the count and output
polarity to ``reports/scan_chains.rpt``.

The chains are ordered again once the clock tree stands, before any repair,
because consecutive flops on different leaves needed hold buffers on 5,390
of the top's scan hops in release 1.0. Each clock's flops are chained in a
depth-first walk of its tree, so that consecutive flops share a leaf and
consecutive leaves share most of their clock path. Among the branches of a
net the one that arrives later at the fast corner goes first, so a hop
between leaves launches from the later clock into the earlier one, where the
hold check needs no padding. Within a leaf the flops follow a short path by
location. The walk is cut into the clock's chains at their stitched lengths,
and the chains take the pieces in the order that keeps the wires from and to
their ports shortest. The old scan wiring and the buffers that served only it
are removed, and the new order is written to ``4_1_scan_chains.txt``. The
counts of the release run (run 046) are given below. The top's chains grow
by 10.1 mm because the walk follows the tree, not the shortest path.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - ``l15_bank`` stitched
     - ``l15_bank`` ordered
     - ``l15`` stitched
     - ``l15`` ordered
   * - hops between leaves
     - 2,329
     - 207
     - 9,960
     - 568
   * - hop length
     - 14.6 mm
     - 13.4 mm
     - 37.8 mm
     - 47.9 mm
   * - hold buffers on scan paths, routed
     - 481 (release 1.0)
     - 2
     - 6,376 (release 1.0)
     - 2

The mode ``shift`` runs both clocks at 10 ns with ``scan_en`` and
``test_mode`` held at 1, and times every port at 4 ns. In the sign-off's mode
``func`` the top holds both at 0. The layout runs without the sign-off's mode
setting. It leaves the top's ``scan_en`` free, so that the scan paths get
their hold repair, and removes its setup check, because ``scan_en`` is steady
through every capture cycle.
The bank times its own ``scan_en`` at the core period, with 30% of the period
outside. In run 010 a 64-bit pattern was shifted through all 21 chains of the
final netlists.

ECO, fill and final
===================

The ECO stage opens the routed database at the slow and fast corners and
extracts it. When setup or hold misses its margin at either corner, or a
slew, capacitance or fanout limit is broken, it runs rounds of repair on the
extracted wires. Each round reroutes only the nets it touched and extracts
again, and a round that ends worse is taken back. Hold is repaired after the
rounds with the hold buffer list, and the touched nets are routed and
extracted again, as after detailed routing. Hold ends that this repair
leaves, because every cure would cost setup on the same ends, are then cured
on their own and may take setup below its margin. This pass was added for the
top's ends from ``axi_rdata`` into the fill SRAMs, on which the sign-off read
setup 18 ps better and hold 7 ps worse than the flow (run 008).

Case analysis hides the nets that it holds constant from the repairs, while
the sign-off holds them to the slew limit in every mode. At the top the net
behind the inverter of ``test_mode``, 122 um long with 31 fF, broke the limit
in run 006. The ECO therefore lifts the case analysis on every input,
repairs the limits that it then shows, routes the touched nets again and
reads the constraints anew. It ends with the router's own check, a count of
wiring faults and a legal-placement check.

The fill stage first routes again any net on which the ECO's incremental
route closed a ring of wire, which the final stage refuses: its wiring is
destroyed and the net routed anew (two rings on a clock leaf of the top in
run 038's first trial; the router's own mending left one of them). It then
places fillers and decaps of every Vt in each row gap and joins them to the
supplies. It stops if the router's check finds a violation,
because the decaps' M1 must keep clear of the routed wires.

The final stage checks placement, both supply nets, wiring and the router's
rules, and writes an antenna report. It saves ``6_final`` before extraction,
which would drop the router's patches from the database. It then extracts
with the kit's rules, writes ``6_final.spef`` and reads it back, so that the
reports, the views and the hand-off use the same parasitics, and stops on
any router violation or wiring fault. The GDS stage merges the kit's cell
layouts and, at the top, the bank's GDS with its via cells renamed. The
fakeram SRAMs have no layout and stay empty. Pin shapes are copied to drawn
metal, so that a parent's wires that end on them meet metal. The file is
written without time stamps, so the same layout gives the same file.

The timing views are written one corner a session, because a session with
several corners gives every view the slow clock-to-output. They are written
without the driving cell, which the model would otherwise add to every arc.
The abstract marks every layer that the level uses as blocked.
