=============
Design review
=============

.. sectnum::

Findings on the plan
====================

Before design work the plan was checked against the requirements by working
concrete cases through it: ordinary operation, limits and mode changes, and
budgets. The findings are listed below with the fix that the specification now
carries and the bench run or flow run that covers each. Bench runs are named by
their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - A core reading the four chunks of an absent line took one miss entry and
       replayed the other three. A 256-byte read did this in every bank, filled
       the replay queues and closed the banks for an L2 round trip.
     - serious
     - A target field for each core and chunk, 32 per entry, so these reads
       merge. Replay is left for a full table or a repeated chunk under another
       tag.
     - ``merge``, with the other cores still hitting the same bank and
       ``MERGE_COUNT`` rising by 3 a line
   * - R2
     - One fill register held each line until its target list came back, about
       6 cycles, so one fill every 6 cycles went through instead of one every 2.
     - serious
     - A fill queue sized from the round trip, later enlarged by S1.
     - ``workload``, ``fills_per_cycle`` of at least 0.5 with L2 returning a
       beat every cycle
   * - R3
     - A stop decided inside the bank acted two cycles late across the
       registered boundary, so granted requests and responses had nowhere to
       wait. A request could reach the lookup with no replay slot while a fill
       waited behind it, and the bank deadlocked.
     - serious
     - Credits in both directions (request credits for the bank input queue,
       response credits for the top's response queue) and a replay slot
       reserved before a request enters B1.
     - ``random`` with every entry busy, the replay queue full and every core on
       one bank, each accepted request answered once. The cycle-level model
       checks deadlock freedom at the smallest queue sizes.
   * - R4
     - The latency count left out the spine registers on both sides of the
       bank. A hit took 8 cycles, not 6, and the 2 spare cycles did not exist.
     - serious
     - No spine register on the hit path, and the specification lists every
       register of a hit (specification, Hit pipeline).
     - ``latency``, ``hit_latency_cycles`` held to 8
   * - R5
     - With the fill SRAMs at the centre of the spine, about 1,064 horizontal
       tracks on M2, M4 and M6 were left at the cut that every east-west top
       signal must cross, fewer than the wires that cross it.
     - serious
     - Both fill SRAMs at the east end, facing the fill and AXI logic between
       them.
     - global route of the top with no overflow, track count at each spine cut
       in the floorplan record
   * - R6
     - With each bump modelled as one point, the top's IR-drop share could not
       hold. SRAM current alone is about 1.3 W/mm2 over a bank, which gives
       about 2.2% with point sources 50 um apart.
     - serious
     - Each bump modelled as the strap points under a 16 um pad, and the 3%
       split as 0.6% in the partition and 2.4% at the top.
     - sign-off ir at both levels and the project's IR sum report
   * - R7
     - A miss after an invalidate could merge into an entry opened before it and
       return the old data. A fill in B1 in the invalidate cycle could also set
       a valid bit while the clear ran.
     - serious
     - The invalidate closes every open entry, which then takes no merges and
       installs nothing. The clear wins over a valid bit set in the same cycle,
       and B1 reads the closed bit.
     - ``invalidate``, with L2 data changed under an open miss and read again
       from another core, and a fill in B1 in the invalidate cycle. The model's
       counterexample is replayed as a directed case.
   * - R8
     - Enabling the cache again could put one line in two ways, when an entry
       allocated while disabled installed its line beside the copy still valid.
     - serious
     - Entries allocated while disabled are no-allocate, and clearing the
       enable makes every open entry no-allocate.
     - ``invalidate``, which disables the cache, misses on a resident line,
       enables it and reads the line repeatedly
   * - R9
     - A core reset during an APB transfer cleared the handshake's core side on
       a ``clk`` edge unrelated to ``pclk``. The transfer could complete during
       the reset, be performed twice, or return a mix of old and cleared read
       data.
     - serious
     - The core side of the handshake is reset by ``presetn`` synchronized into
       ``clk``. A core reset only holds back the acknowledge, so each transfer
       is performed once.
     - ``reset_core``, a core reset of minimum length in every ``clk`` cycle of
       an APB read and of an APB write
   * - R10
     - Two fills to one set in consecutive cycles could evict a line that the
       first had just pinned, because only hit pins reached the victim choice.
     - minor
     - Every pin update in B2, by hits and by fill targets, is forwarded to a
       fill in B1 to the same set.
     - ``pins``, three ways pinned and two fills to the set back to back. The
       cycle-level model checks that a pinned line is never evicted.
   * - R11
     - Handshake outputs kept their values for several cycles after the reset
       pin fell, because the synchronized reset arrives late.
     - minor
     - Every handshake output is gated by the asynchronously asserted local
       reset.
     - ``reset_core``, ``reset_apb`` and ``reset_both`` check ready, ARVALID,
       RREADY and PREADY low from the cycle of assertion
   * - R12
     - The insertion split was wrong, because the partition tree needs about
       250 ps and the top trunk about 300 ps.
     - minor
     - 300 ps top trunk, 260 ps partition and 35 ps reserve. The trunk is on M6
       and M7 with a double-width rule, and the top is balanced on the routed
       partition's timing view.
     - project insertion and skew report, from the corner pin and flat across
       both levels
   * - R13
     - The longest spine crossing was taken as 300 um, while bank 0 to core 7
       is about 480 um.
     - minor
     - The partition pin budgets are derived from 480 um.
     - flat timing across the hierarchy on that path
   * - R14
     - An APB access waits for as long as the cluster's core domain is held in
       reset, which stalls the APB bus.
     - minor
     - None. No port may accept a transfer while the logic behind it is in
       reset, so the access waits instead of ending in an error. The
       integration notes say so.
     - ``reset_core``, an APB read started during a long core reset, with
       PREADY low until the reset ends and one access after it
   * - R15
     - Stitching by location could end a chain on the first stage of a
       synchronizer, which the crossing check rejects.
     - minor
     - Synchronizer flops stay off the chains.
     - chain check in the flow, which rejects a synchronizer flop in a chain,
       and sign-off crossings in both modes

Second review
=============

The plan with these fixes was checked a second time. The four cases below held
for it and are settled in the specification as shown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - S1
     - Fill delivery fell below one line every 2 cycles when cores waited on
       several chunks, because each line also held its queue entry for its
       delivery cycles.
     - serious
     - Deliveries of different lines overlap on disjoint ports, and the fill
       queue holds 6 lines (``FILL_QUEUE_DEPTH``), the round trip plus 4
       delivery cycles at one line every 2 cycles.
     - ``workload`` with cores waiting on several chunks, ``fills_per_cycle``
       of at least 0.5
   * - S2
     - Fill delivery always wins its ports, so a stream of fills could starve a
       hit, fill its bank's response queue and stop that bank for every core.
     - serious
     - A hit that lost its port to fill delivery ``STARVE_LIMIT`` (4) cycles in
       a row claims the port, and no line starts delivery to it until the hit
       is sent.
     - ``starve``
   * - S3
     - The port delays had no stated clock reference, although the insertion
       at the port registers is about 560 ps, so the port budgets could be off
       by most of a period.
     - serious
     - Port delays are referenced to the mean clock arrival at the port
       registers, a virtual clock with their latency. The integration
       requirements give that latency and its tolerance to the cores and L2.
     - sign-off port budgets and skew at the port registers, and the project
       insertion and skew report
   * - S4
     - The response credits of a port after reset were undefined, so a core
       could be sent a response with no entry free.
     - serious
     - Each port loads 8 credits at reset (``RSP_CREDITS``). Each core has 8
       response entries and pulses credit only when it frees one.
     - ``starve``, which checks that a port takes exactly 8 requests without
       a credit return, and every run, whose bench cores hold 8 entries and
       flag a response that finds none free

Closure review
==============

After the first sign-off of both levels, four faults remained in the plan and
the flow. They are listed below with the fix and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - C1
     - The fill SRAMs stood centred in the 81 um spine, 25 um apart, so the
       17.1 um strips above and below them and the gap between them held
       too little logic and were plain channels over 12 um.
     - serious
     - The east end is laid out from its data flow (Specification, Die):
       ``u_fill0`` centred under the fill pins of banks 1 and 3, whose spine
       fill registers fill its strips, ``u_fill1`` on bank 3's keep-out 11 um
       east of it, and the region ``fill_axi`` in the strip above it.
     - run 015, own check of the channels on the placed top; run 017
   * - C2
     - After global routing 36.9% (bank) and 41.2% (top) of nets over 20 um
       were within 15% of extraction. The check re-estimated the routes with
       another model than the layout's, paired nets by name alone, and the
       layer table was the platform's.
     - serious
     - The check reads the flow's own estimate and pairs nets by their pins.
       The layer table is fitted to the sign-off's extraction by
       ``make layer-rc-fit``. The extraction's spread between nets of one
       length and layer keeps a per-layer table near two thirds of the
       bank's nets and four fifths of the top's, so the target stays open.
     - runs 011 to 015; own check ``wire_cap`` of the release run
   * - C3
     - Pre-route stages were up to 80.4 ps (bank) and 293.5 ps (top) more
       optimistic than routed: margins were repair targets only, clocks
       ideal with no estimate, and the partitions' pins clocked with the
       registers although their views hold their own tree.
     - serious
     - Each stage's margin is added to the setup uncertainty. Before the tree
       the clocks get the routed arrivals of registers, clock gates and
       partition pins and the skew, and the tree stage repairs hold in full.
       The bank meets the target within a few endpoints. The top's gap comes
       from the repairs after global routing on the 400 um fill bus and from
       hold padding, which no stage margin can cover, so its target stays
       open.
     - runs 012 to 016; own check ``preroute_slack`` of the release run
   * - C4
     - The top's ``scan_en`` was timed in no mode, so nothing showed that it
       reached every scan flop and clock gate within a shift cycle or met
       hold there. The bank timed its own at the core period in ``func``.
     - serious
     - Both levels time ``scan_en`` as data in ``shift`` and hold it at 0 in
       ``func``; at the top it carries the delay of both clocks. The flat
       timing check times both modes and counts the scan enables reached.
     - run 015 (``setup/shift/SS`` -5.38 ns into the ``pclk`` chain, fixed);
       own check ``flat_timing`` with its broken case

The changed floorplan of C1 was then checked by working concrete cases
through it: pin and wire counts through each gap, the R channel path to the
fill SRAM pins, routing over the SRAMs and the keep-outs. Its findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - F1
     - The 11 um channel between the fill SRAMs holds 4,750 cells, 77% of its
       rows, where the plan counted the 536 cells of the read data slice.
       1,410 of them are hold buffers: the slice is clocked 48 ps after the
       port reference register and the SRAM clock pins 50 ps after the slice,
       against the SRAMs' 50 ps hold. The channel's vertical tracks are 546
       of 632 used.
     - serious
     - The two branches are about 11 ps apart at nominal delay, and the
       derates on their unshared buffers make the rest. The SRAM clock pins
       on the clock gates' leaf would lead the slice by about 70 ps at SS and
       take the flat skew near its 100 ps limit, so each SRAM clock pin moves
       up its branch instead, to the earliest net no more than 50 ps ahead of
       the slice at SS. On the same placement the channel holds 1,828 cells
       (761 hold buffers) against 1,997 (923), counted over the 11.0 by
       31.7 um that both SRAMs face. The skid entry stays in the channel.
     - run 019 (hold +4.1 ps, setup +18.2 ps at sign-off); own check
       ``clock_tree`` of the release run
   * - F2
     - The strips above and below ``u_fill0`` were called regions, but no
       region is drawn there, and a fifth of the fill registers sit in the
       other bank's strip and cross the SRAM.
     - minor
     - The plan calls them open spine rows and counts the tracks over the
       SRAM (234 of 587 on M5, 157 of 399 on M7).
     - run 015, channel check
   * - F3
     - The gap table's areas ignored the keep-outs, and the region's lower
       edge was computed from ``u_fill1``'s requested place, 0.028 um into
       the snapped SRAM.
     - minor
     - Areas are row areas after the keep-outs (17% and 22%), and the region
       starts at ``u_fill1``'s placed edge.
     - run 017
   * - F4
     - The 256 read data pins of ``u_fill0`` lie in a 12.3 um band with 180
       free M6 tracks, of which the fill bus uses 145 to 164, and the die's
       worst congestion estimate (131%) lies at its west end.
     - minor
     - The plan counts that band. No layout change, since global routing has
       no overflow there.
     - run 017, detailed route clean
   * - F5
     - The plan said the 10% derate raises the SRAMs' setup and hold checks
       to 55 ps, but the constraints derate only their delays.
     - minor
     - The plan said that the checks stay at 50 ps until release 1.1, which
       derates them (H4 below).
     - run 021
   * - F6
     - Figures of the 52 um spine stood in the plan: AXI pins over 42.9 of
       52 um, core quarters of 113 um, 484 um of trunk to ``u_bank1``, a
       216 um partition and the track count across the spine.
     - minor
     - Updated to the 475.2 x 257.04 um die.
     - none needed

The review also worked the cases that held: the strips carry 195 to 232 nets
on about 1,020 free tracks, ``u_fill0`` 301 to 366 nets on 676 free M6
tracks, the centre cut 3,047 nets on 4,666, the R channel meets its 402 ps
internal share with 29.8 ps to spare, the taps and keep-outs pass, chain 19
ends with 299.9 ps of setup slack, and the die is 122,145.4 um2.

Hold buffer review
==================

Release 1.0 carried 14,651 hold buffers at the top, a quarter of its cells,
and 3,253 in the bank. A count on its routed layouts (``make hold-census``)
followed each buffer to the pins that it pads. The faults behind them are
listed below with their fix and the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - H1
     - The kit set-up writes the hold buffer list (``HB1xp67`` to
       ``HB4xp67`` and ``BUFx2``, RVT), but no repair used it, and the
       ``HB`` cells stayed under the fractional-drive bar. Every hold fix was
       an ordinary buffer, 2,180 of the top's SLVT. The repairs also padded
       ends that met their margin: 1,099 buffers at the bank's global route
       stage for 60 ends that missed.
     - serious
     - Every hold repair bars all other buffers and frees the ``HB`` cells
       for its own call, pads only the ends that miss the margin, and marks
       its buffers dont-touch. Routed hold is repaired after the setup
       rounds.
     - run 021; DRC and LVS of the release run
   * - H2
     - The chains are stitched after the first placement, before the tree,
       so consecutive flops sat on different leaves: 6,376 of the top's
       hold buffers padded scan hops, 5,390 of the 5,397 hops between
       leaves.
     - serious
     - After the tree each clock's flops are ordered along the tree, later
       branches first, and cut into the chains at their lengths (Layout
       flow, Scan).
     - run 021; scan shift check and the sign-off's ``shift`` mode in the
       release run
   * - H3
     - The top's input ports took 2,578 hold buffers and its outputs 2,169,
       2,078 of them on ``coreN_rsp_data``, two a bit. Reading the
       constraints again after the tree kept the planned latencies on the
       clock gates and partition pins, so the tree stage repaired the
       registers behind them as ideal clocks 395 ps late. The output paths
       that it padded met hold by 68 ps or more without the buffers.
     - serious
     - The planned latencies are removed before the second reading. The
       outputs need no hold buffer since. The input ports still do: an
       input's minimum delay counts from the reference register's early
       clock, the capture from the register's late clock, and no common
       path is credited, so the 5% derates on both paths take about a tenth
       of the insertion delay (capture minus launch 36 ps at ``axi_rdata``
       and 14 ps at the bank's ``fill_data``). Every such register stands
       behind a clock gate. Clocking them a level up the tree loaded the
       nets above and slowed their other leaves, and moving their gates up
       the tree would take the hold margin of the paths that they launch
       (6.3 ps behind ``u_fill_gate``, 29.3 ps behind ``u_r_skid_gate``
       against the 51 ps needed). None of the three tries was kept.
     - run 021; inputs remain listed
   * - H4
     - The constraints derated the SRAMs' delays by 10% but not their 50 ps
       setup and hold checks (F5).
     - minor
     - Both checks carry 10% at both levels and in every mode, and in the
       flat timing check. The timer takes the early factor for a hold check
       and the late one for a setup check, so both are 1.10.
     - run 021; hold and setup of the release run


Correlation review
==================

Release 1.1 signed off both levels and missed the two correlation targets,
``wire_cap`` (67.2% of the bank's nets and 77.2% of the top's within 15%) and
``preroute_slack`` (up to +146.6 ps at the top). A split of its estimate
error by cause (run 025) and the runs after it found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - K1
     - The layer table priced each layer at one capacitance per um, while
       the extraction spreads nets of one length on M5 from 0.12 to
       0.23 fF/um with their neighbours' coupling (run 011), and the
       estimates read the top's fill bus in the spine 1.4 to 2.4 times too
       fast. The table was in fact priced with crowding factors, the layout
       tool's own (0.682 and 1.636), which it takes for a layer given none,
       and which no fit had seen.
     - serious
     - Correlation method changed: the fit takes each net's lone and
       crowded length after global routing and fits a capacitance for each
       per layer, to one run's extraction, measured on a later run; the
       table writes the crowding factors out. Fitted to run 024, it came
       nearer (bank 67.2% to 72.7%, top 77.2% to 78.4% on run 025) but not
       to 90%, since the capacitance per um spreads by about 20% among nets
       of equal crowding, and with it the top's global route stage padded
       misses that no other stage saw (top hold buffers 1,107 to 1,852). The
       table in use stays run 011's, its factors written out. The target
       stays open.
     - runs 025, 026, 033 and 034; ``wire_cap`` of the release run
   * - K2
     - 30 of the bank's hold buffers and 4 of the top's were ``BUFx4``,
       which the kit's hold buffer list does not hold: the setup repair ends
       with a hold pass of its own that takes any buffer.
     - minor
     - Every setup repair is followed by a move of such cells onto the
       list's ``BUFx2``, marked dont-touch; ``make hold-census`` counts the
       hold buffers by cell. Taking them out instead, so that the flow's own
       repair pads what they padded, gave more hold buffers at the top, not
       fewer (run 032).
     - runs 026, 032 and 033; hold census of the release run
   * - K3
     - The ECO's hold repair reroutes the nets that it touched, and no step
       judged setup after it: in run 025 a rerouted net of ``u_axi_ar``
       took the top to -114.3 ps in the flow and -59.5 ps at sign-off.
     - serious
     - The ECO extracts the level after its hold repair and repairs setup
       and limits again where they miss.
     - run 026; setup of the release run
   * - K4
     - The routed stages, the ECO and the bank's timing views timed on an
       extraction 9.2% (bank) and 8.3% (top) above the sign-off's on the
       median.
     - minor
     - The older extraction engine, 5.0% and 7.4% above; the rest is on
       the side of caution for setup and covered by the ECO's hold margin
       for hold (Layout flow, Wire parasitics).
     - run 025
   * - K5
     - The stage margins of both levels were one set, while the bank's
       stages read 24 ps too good at the tree and 15 ps too poor at global
       routing on the mean (run 026).
     - minor
     - Tried and not kept: the bank's margins derived from its gaps (65, 70
       and 0 ps) brought its tree and global route stages within 30 ps
       (run 027), but the top built on that bank ended at -231.8 ps on the
       output ports of ``u_rsp_net`` (run 028). The top's own margins were
       out of reach of its repairs (run 027). One set stays.
     - runs 027 and 028
   * - K6
     - At the top the fill bus (1,115 nets from the fill SRAMs to the spine
       fill registers) still leads the pre-route gap at global routing
       (+120.8 ps on the mean over its 24 endpoints, run 026). Its wires run
       as a dense bundle (61% of their capacitance is coupling), and the
       routed stages also spend slack on them for limits.
     - serious
     - Release 1.2.1: ``u_fill0`` faces west, toward the spine fill
       registers, so that its 256 read data wires no longer cross the SRAM
       in a 12.3 um band before their first repeater (Specification, Die).
       The bus fell from 34 to 7 of the 200 worst routed endpoints in the
       trial, and to 4 with K7's fix (run 039). Twice the spacing for the
       bus's 1,654 nets took it out of them altogether, but cost 24 ps of
       the top's setup and 1.1% of its cell area, and crowded the spine;
       not kept. The pre-route target
       stays open for the other classes, and the top's hold buffers rose
       from 890 to 1,090, over the bound of 932: the global route stage
       opened at -6.0 ps of hold on the new layout (run 038). With K8's
       plan the fill bus returned to 27 of the 200 worst endpoints, since
       the old plan's 80 ps between the gated spine fill registers and the
       fill SRAMs had made the placement repair work on it (run 040). Left
       open.
     - run 038; ``preroute_slack`` of the release run
   * - K7
     - The ECO repaired slew to 80% of each limit on its own extraction,
       which reads capacitance 5 to 7% above the sign-off's. At the top it
       found 144 nets over that, and its repair split each with a buffer and
       cut the driver to x1: on one fill bus path the data path came out
       172 ps longer than at global routing, on a path that still met
       setup.
     - serious
     - The ECO repairs slew to 90% of the limit (39 nets of the top, none of
       the bank in the trial); the sign-off's limits passed at both levels.
       A wider slew margin at global routing did not move these repairs
       earlier, since the estimate does not see these nets' slew (run 038,
       trial C).
     - run 038; ``electrical`` and ``preroute_slack`` of the release run
   * - K8
     - Before the tree the ideal clocks carried the arrivals of runs 012 and
       013 (top registers 475 ps, gates 395 ps, partitions 270 ps), 40 to
       60 ps later than run 038's routed trees. The gates' latency reached
       the registers behind them, so 12,954 of the top's 15,115 registers
       stood 80 ps ahead of the rest at placement. And both timers take an
       ideal latency at a partition's clock pin as the latency to its
       registers and take the view's own tree off it, so partition outputs
       launched 177 ps early at placement.
     - serious
     - The plan takes run 038's arrivals (top 412, 348 and 231 ps; bank 180
       and 120 ps); every register's clock pin gets the registers' arrival,
       the gates' pins theirs after it, and a partition's pin the top's share
       plus the view's tree (177 ps late, 144 ps early). The second reading
       of the constraints after the tree unsets the register pins too;
       without that the registers stayed ideal through the tree stage's
       repairs and the bank failed setup by 128 ps (run 040, trial T5). The
       bank's gap at placement fell from +117.1 to +32.8 ps in the trial.
     - run 040; ``preroute_slack`` of the release run
   * - K9
     - ``preroute_slack`` timed the placed top with a timer that looks a
       partition's own tree up at the clock pin's slew, which before the
       tree is the unbuffered clock net's 4 ns: it took 557 ps off a
       partition output, where the flow's timer took 177 ps, and no path
       from a partition showed at placement.
     - minor
     - The check gives the partitions' clock pins the ideal clock's slew
       before the tree; the two timers then gave the same slack on the
       paths compared (within 7.4 ps into a partition, where their setup
       times differ).
     - run 040
   * - K10
     - At global routing the setup repair's own hold pass, which takes any
       buffer, padded every end that missed hold on opening the stage: 235
       buffers on the top's 170 ends in run 038, of 412 for the stage.
     - minor
     - The flow's hold repair, from the kit's hold buffers, runs before the
       setup repair too. In the trial with K8's fix the stage put in 1 hold
       buffer at the top; the top's count fell to 1,049 and the bank's rose
       to 907, both over their bounds (932 and 906).
     - run 040; hold census of the release run

Reset path review
=================

The interface specification and the integration notes promise that the
handshake outputs are low from the cycle in which a reset pin falls. A
review of the constraints against that promise found the fault below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - A1
     - The reset pins reach ``coreN_req_ready``, ``coreN_rsp_valid``,
       ``axi_arvalid``, ``axi_rready``, ``pready`` and ``pslverr`` through
       each synchronizer's asynchronous clear, but the constraints bounded
       the pins only to registers, and the timers carry a flop's clear
       through to its output only with their clear and preset arcs
       enabled. No stage repaired those paths and the sign-off reported
       none of them. Timed with the arcs on a build of release 1.2.2's
       sources (run 042), the path from ``rst_n`` to ``core3_rsp_valid``
       took 684.6 ps at SS, 135.6 ps past the 549 ps that the output's
       budget leaves, and the one to ``axi_rready`` 558.0 ps against
       429 ps.
     - serious
     - The top's constraints enable the clear and preset arcs and give
       ``rst_n`` in func a maximum delay of one core period to the gated
       outputs, less each output's budget (549 and 429 ps). The other
       paths would need a 10 ns maximum delay, over the 909 ps that the
       specification allows one, so the own check ``reset_paths`` judges
       them against their 6.0 ns bounds. The bounds count from the pin: a
       reset driven with a core input's 360 ps outside leaves 189 and
       69 ps, which no path through a clear reaches, and the integration
       notes list that as a miss.
     - run 042; sign-off slack and ``reset_paths`` of the release run
