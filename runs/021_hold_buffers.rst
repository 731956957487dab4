======================================
Run 021: hold buffers at their causes
======================================

Release 1.0 carried 14,651 hold buffers at the top and 3,253 in the bank.
``make hold-census`` (commit 09f6b85) follows each of them on the routed
layouts to the pins that it pads, names the stage that inserted it, and
times every padded pin at FF with all hold buffers taken out and parasitics
estimated from placement. On release 1.0's build it gave the table below.

.. list-table::
   :header-rows: 1

   * - Class
     - ``l15``
     - inserted at tree / global route / ECO
     - ``l15_bank``
   * - scan paths, Q to SI
     - 6,376
     - 82 / 6,291 / 3
     - 481
   * - input ports to registers and logic
     - 2,578
     - 1,806 / 772 / 0
     - 1,594
   * - registers and logic to output ports
     - 2,169 (2,078 on ``coreN_rsp_data``)
     - 2,169 / 0 / 0
     - 0
   * - register to register
     - 3,141
     - 2,676 / 465 / 0
     - 1,119
   * - partition pins
     - 253
     - 21 / 232 / 0
     -
   * - SRAM pins
     - 134
     - 4 / 130 / 0
     - 59
   * - total (SLVT)
     - 14,651 (2,180)
     - 6,758 / 7,890 / 3
     - 3,253 (0)

The census counts one SRAM buffer more and one register-to-register buffer
less than the first count by hand (a buffer behind ``u_fill1``'s read
output). Without their buffers the output paths met hold at FF by 68 ps or
more, and the tree stage's own summary read -382.8 ps after its repair, while
the global route stage read -38.7 ps on the same database. The tree stage's
report showed the capture of ``axi_rdata[141]`` at a clock network delay
(ideal) of 395 ps, the planned latency of the clock gates.

Causes and fixes
================

Each change was judged on the full flow of both levels in the working build
at eight threads, with the layout summaries and the census.

1. Hold cells (commit 2ce0f00). The repairs now use the kit's hold buffer
   list alone, free the ``HB`` cells for their own call and mark the new
   buffers dont-touch. The tool's repair also padded ends that met the
   margin (1,099 buffers for 60 failing ends at the bank's global route
   stage), and now pads only those that miss it (commit 2bdc50d).
2. Latencies after the tree (commit 2ce0f00). The second reading of the
   constraints kept the planned latencies on the clock gates and partition
   pins, so 12,958 register clock pins at the top stayed ideal through the
   tree stage's repairs. They are now removed before that reading.
3. SRAM checks (commit 7f26863). The 50 ps setup and hold checks of the
   SRAMs carry the 10% derate, as 55 ps.
4. Scan order (commit 93ffa1a). The chains are ordered again along the tree
   before any repair.

.. list-table::
   :header-rows: 1

   * - Step
     - Bank hold buffers
     - Bank cell area
     - Top hold buffers
     - Top cell area
   * - release 1.0 (run 020)
     - 3,253
     - 4,595.1 um2
     - 14,651
     - 10,376.5 um2
   * - hold list, routed hold after the rounds
     - 2,478
     - 4,496.0 um2
     -
     -
   * - and only missing ends padded, SRAM checks derated
     - 1,529
     - 4,464.6 um2
     -
     -
   * - and the latencies removed after the tree
     - 989
     - 4,395.4 um2
     - 2,503
     - 9,175.9 um2
   * - and the scan order, top placement slew margin
     - 824
     - 4,395.5 um2
     - 768
     - 9,092.5 um2

The last row's census, by class (top / bank): scan 17 / 3, inputs 461 / 383,
outputs 0 / 0, register to register 131 / 105, partition pins 0, SRAM pins
159 / 333. No hold buffer is SLVT. The bank's SRAM class grew from 59 to 333
with the derated hold check: the write data from ``fill_b1_data`` reaches
the data SRAMs through one inverter.

The scan order changed the top's chains as below (clock tree stage log)::

    scan_order: clk, 15045 flops on 487 leaves, segments in chain order 16 17 18 19, port wires 2442.1 um
    scan_order: hops between leaves                      9971        491
    scan_order:   of them later into earlier             5027        324
    scan_order: hop length (um)                         38094      46505

Input ports
===========

The input ports keep hold buffers: 461 at the top, 380 pins of them on
``axi_rdata``, and 383 in the bank, 341 pins on ``fill_data``. An input's
minimum delay of 0 counts from the reference register's early clock and the
capture from the register's late clock, with no common path credited, so the
5% derates on both paths cost about a tenth of the insertion delay. The
census reads capture minus launch of 36 ps at ``axi_rdata`` and 14 ps at
``fill_data`` at FF before repair, where the port buffer gives about 12 ps.

Three ways of clocking those registers earlier were tried in sessions of the
tree stage, after the tree and before repair (FF hold WNS and TNS). Every
input port register of both levels stands behind a clock gate: the bank's
``fill_data`` registers behind ``u_fill_gate``, its request entries behind
one gate each, the top's R channel registers behind ``u_r_skid_gate``, and
the core and APB registers behind their own gates.

.. list-table::
   :header-rows: 1

   * - Try
     - Registers moved
     - WNS
     - TNS
   * - none
     -
     - -23.5 ps
     - -7,770 ps
   * - a new leaf buffer for each leaf's input registers, on the net above
       the leaf's own
     - 73 to 13 buffers
     - -45.6 ps
     - -18,310 ps
   * - the input registers on the net that feeds their leaf buffer
     - 30
     - -36.5 ps
     - -9,345 ps
   * - each such clock gate up its branch, where the paths that its
       registers launch, its enable and its registers' setup keep their
       margins
     - 2 of 5 gates
     - -28.1 ps
     - -8,094 ps
   * - the same at the top (none: -37.5 ps, -13,407 ps)
     - 3 of 6 gates
     - -37.5 ps
     - -13,154 ps

The first two loaded the net above the leaf, which slowed that net's other
leaves by more than the moved registers gained (``u_fill_gate``'s branch
buffer went from 36.4 to 43.7 ps). The third cannot move the gates that
matter: the registers behind ``u_fill_gate`` launch paths with 6.3 ps of hold
slack, and those behind ``u_r_skid_gate`` 29.3 ps against the 51 ps that the
move would take from them, so their hold would only move one stage on. None
was kept, and the input ports stay listed.

Not run here: the sign-off. Runs 022 and 023 sign off this state.
