==========================
boxelder-l15 specification
==========================

.. sectnum::

Design
======

boxelder-l15 is the L1.5 uniform-buffer cache of one shader cluster. It serves
the cluster's 8 shader cores with 16-byte reads that miss their L1 caches. The
cache holds 64 KB of read-only 64-byte lines in 4 line-interleaved banks. A miss
is fetched from L2 as one line over an AXI4 read master, and the fill reaches
every core that waits on the line in the same cycle. A pin mask per line keeps
the lines of the draws in flight out of replacement. Software controls the
enables, invalidation and counters over APB3.

The block is built on ASAP7 for 1.1 GHz (909 ps) at SS, 0.63 V and 100 C. It
has two levels. The bank partition ``l15_bank`` is hardened once and placed 4
times as ``u_bank0`` to ``u_bank3``. The top ``l15`` holds the request
and response networks, the fill buffer, the AXI master and the APB registers.

The planned size of each level is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 32

   * - Level
     - Instances
     - Own cells (estimate)
     - SRAM macros
   * - ``l15_bank``
     - 4
     - 23,000 each
     - 4 tag 64x28, 4 data 256x128
   * - ``l15``
     - 1
     - 16,000
     - 2 fill 64x256
   * - Total
     -
     - 108,000
     - 34

The parameters below are fixed in the package ``l15_pkg``. The sections that
follow derive them.

.. list-table::
   :header-rows: 1
   :widths: 22 8 50

   * - Parameter
     - Value
     - Meaning
   * - ``NUM_CORES``
     - 8
     - request and response ports
   * - ``NUM_BANKS``
     - 4
     - banks, interleaved on ``addr[3:2]``
   * - ``NUM_WAYS``
     - 4
     - ways per set
   * - ``NUM_SETS``
     - 64
     - sets per bank
   * - ``MSHR_ENTRIES``
     - 13
     - miss-status entries per bank, 8 to 16 accepted, 12 planned
   * - ``IQ_DEPTH``
     - 4
     - bank input queue entries and request credits
   * - ``RQ_DEPTH``
     - 6
     - top response queue entries per bank and response credits
   * - ``REPLAY_DEPTH``
     - 4
     - replay queue entries per bank
   * - ``ARQ_DEPTH``
     - 4
     - top AR queue entries per bank and miss credits
   * - ``RSP_CREDITS``
     - 8
     - response credits of each port at reset
   * - ``FILL_QUEUE_DEPTH``
     - 6
     - lines in the top fill queue
   * - ``STARVE_LIMIT``
     - 4
     - cycles a response may lose its port to fill delivery before it
       claims the port

``MSHR_ENTRIES`` is set after the first synthesis to bring each partition
nearest 23,000 cells. The entry field is 4 bits wide, so 16 is the largest
value that the AXI ID can carry.

Function
========

Address map
-----------

A request carries the 36-bit address of a 16-byte chunk. Its fields are used as
shown below.

.. list-table::
   :header-rows: 1
   :widths: 10 10 60

   * - Bits
     - Field
     - Use
   * - 1:0
     - chunk
     - chunk of the 64-byte line, and the data SRAM that holds it
   * - 3:2
     - bank
     - bank, so consecutive lines go to consecutive banks
   * - 9:4
     - set
     - set in the bank
   * - 35:10
     - tag
     - 26-bit tag

Inside a bank a line is named by its 32-bit line address {tag, set}, that is
{``addr[35:10]``, ``addr[9:4]``}. The L2 byte address of a line is
{``addr[35:2]``, 6'b0}, which equals {line, bank, 6'b0}. Two requests are to
one line when ``addr[35:2]`` is equal, and to one set when ``addr[9:2]`` is
equal.

Bank organisation
-----------------

Each bank holds 4 ways of 64 sets, 16 KB of lines, in the storage listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 22 40

   * - Item
     - Implementation
     - Contents
   * - ``u_tag0`` to ``u_tag3``
     - 64x28 SRAM each
     - tag of way w at address set, bits 27:26 written 0
   * - ``u_data0`` to ``u_data3``
     - 256x128 SRAM each
     - chunk c of every line at address {way, set}
   * - valid bits
     - 256 flops
     - one per line
   * - pin mask
     - 1,024 flops
     - one bit per line and draw slot
   * - pseudo-LRU
     - 192 flops
     - 3-bit tree per set
   * - miss-status table
     - ``MSHR_ENTRIES`` x 324 flops
     - see Miss-status table

A hit reads one data SRAM, and a fill writes all four in one cycle. Valid bits,
pins and pseudo-LRU bits are flops with synchronous reset, so reset and
invalidation clear them in one cycle. The SRAM contents are not reset.

Work in the bank is named after the register that it loads. B1 is the set of
tag SRAM input registers and B1 flops, B2 the data SRAM input registers and B2
flops, and B3 the bank output register. One request, replay or fill passes each
stage in a cycle. B1 takes a fill first, then a replay, then a new request, and
B2 never stalls. The work of each stage is listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Stage
     - Request
     - Fill
   * - B1
     - tag SRAMs read
     - entry's line read, victim chosen, tag written, valid set, victim's pins
       cleared
   * - B2
     - tag compare, miss-status match and outcome, data SRAM read on a hit,
       pin and pseudo-LRU update
     - data SRAMs written, entry's targets read, entry retired, target pins
       set, target list loaded into the ``tgt_*`` register
   * - B3
     - hit data registered and sent on ``rsp_*``
     - none

Because a fill writes the tags in B1 and the data in B2, each SRAM has at most
one access a cycle. A request one stage ahead of a fill reads the old tags and,
on a hit, the old data, which the fill overwrites one cycle later. A request
one stage behind the fill reads the new tag and the new data.

Hit pipeline
------------

A hit without contention passes the registers in the table below. Cycle 0 is
the cycle in which ``coreN_req_valid`` and ``coreN_req_ready`` are both high,
and each row names the register loaded at the end of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Cycle
     - Work
     - Register loaded
   * - 0
     - request handshake at the port
     - port skid buffer
   * - 1
     - the bank's arbiter grants the skid head and drives ``req_*``
     - bank input register
   * - 2
     - issue into B1 (input queue empty, B1 free)
     - B1
   * - 3
     - tag SRAM read, tag compare, miss-status match, hit
     - B2
   * - 4
     - data SRAM read
     - B3, the bank output register
   * - 5
     - ``rsp_*`` through the response queue (fall-through) and the port
       multiplexer
     - port output register
   * - 6
     - ``coreN_rsp_valid`` high
     - none

The hit latency is 6 cycles against the limit of 8. The top side of the hit path
has no spine register. The arbiter drives the bank's ``req_*`` pins, and the
port multiplexers take the bank's ``rsp_*`` pins. Closure may add up to 2
registers on the request or response network before the limit is reached, and
any register added lengthens the credit loops of Flow control.

Miss-status table
-----------------

Each bank has ``MSHR_ENTRIES`` entries with the fields below.

.. list-table::
   :header-rows: 1
   :widths: 18 12 60

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - entry in use
   * - line
     - 32
     - line address {tag, set}
   * - ar_pending
     - 1
     - the L2 read is still to be offered
   * - noalloc
     - 1
     - the fill is delivered and not installed
   * - closed
     - 1
     - closed by an invalidate, takes no merges
   * - targets
     - 32 x 9
     - one field per core and chunk (field core x 4 + chunk), each with valid,
       core tag (6 bits) and draw slot (2 bits)

An entry is 324 bits, and the bank also keeps the allocation order. An entry is
open while it is valid and not closed, and at most one entry is open for a
line. A request that misses the tags is compared in B2 with every open entry,
and the outcome is decided in the same cycle as shown below.

.. list-table::
   :header-rows: 1
   :widths: 36 46 14

   * - Condition in B2
     - Outcome
     - Event
   * - tag match on a valid way, ``ctl_enable`` high
     - hit, data SRAM read, pin [slot] set, pseudo-LRU updated, response
       from B3
     - ``evt_hit``
   * - miss, open entry for the line, field (core, chunk) free
     - merge, field written with valid, tag and slot
     - ``evt_merge``
   * - miss, open entry for the line, field taken
     - replay
     - ``evt_replay``
   * - miss, no open entry for the line, an entry free
     - allocate with the line, ar_pending 1, noalloc = not ``ctl_enable``,
       closed 0 and one field
     - ``evt_miss``
   * - miss, no open entry for the line, no entry free
     - replay
     - ``evt_replay``

The table is read and written in B2, so each request sees the writes of the
request one cycle ahead, and misses to one line in consecutive cycles merge
without a bypass. Misses to one line from any core, and one core's reads of the
four chunks of a line, merge into one entry. Replay is left for a full table
and for a core that already waits on the same chunk, under another tag.

The oldest entry with ar_pending set is offered to the top (``miss_valid``,
``miss_line``, ``miss_entry``) when the bank holds a miss credit, and its
ar_pending is cleared. The top sends the read with ARID {bank, entry}. The fill
retires the entry in B2.

Replay queue
------------

A request that can neither allocate nor merge enters the bank's replay queue of
``REPLAY_DEPTH`` entries and issues again later. Because B2 never stalls, the
place is reserved before the request enters B1. A new request or a replay
issues into B1 only while it holds a response credit and while reserved plus
occupied slots are fewer than ``REPLAY_DEPTH``. The reservation is released in
B2 when the request hits, merges or allocates, and becomes an occupied slot
when it is replayed. A replay that issues again takes its own slot with it as
its reservation, so a full queue can always drain.

A replay becomes eligible to issue again once any entry has retired since it
was queued. The queue is served in order, so its head is eligible whenever any
of its entries is, and an eligible replay issues ahead of new requests.

``REPLAY_DEPTH`` of 4 covers the two requests between issue and B2 and leaves
2 slots for waiting replays, so the bank keeps issuing a request every cycle
while up to 2 replays wait. With more waiting, new requests issue only as slots
free, and the back-pressure reaches the ports through the request credits.

Fill path
---------

Every beat that the AXI bus hands over is first loaded into the read data
register, a register slice of two entries, and the fill buffer works on the
register's beat in the next cycle. The read data pins thus drive flops only:
from ``axi_rdata`` straight into the fill SRAMs' write data, the 480 ps input
budget, the SRAMs' 50 ps setup and hold and the corners' spread left no window
for both setup and hold (the top's run 008). The second entry takes the beat
that arrives while the first waits, in the cycle of a parked read or while
the core domain leaves reset, and ``axi_rready`` is low while it is full, so
the slice passes a beat every cycle and costs one cycle of fill latency.

The fill buffer has 64 slots, one per ARID. Fill SRAM ``u_fill0`` holds beat 0
of each slot and ``u_fill1`` holds beat 1 of a parked line. Beat 0
(``axi_rlast`` low) is written into ``u_fill0`` at slot ``axi_rid``, and its
error (``axi_rresp`` not OKAY) is kept per slot. On the last beat ``u_fill0``
is read at the same slot in that cycle. Each beat is either the first or the
last of its burst, so ``u_fill0`` is never written in the cycle of a last beat
and the read has no conflict.

When the fill queue has a free entry at the last beat, the line {beat 1, beat
0} enters it in the next cycle. Otherwise beat 1 is written into ``u_fill1``
and the slot is marked parked. A parked line is read from both fill SRAMs in a
cycle in which the fill buffer takes no beat from the read data register and a
queue entry is free. No beat is written in that cycle, and the line then continues like any other. At most one
line enters the queue in a cycle.

A queued line is sent at once to its bank (slot[5:4]) with its entry
(slot[3:0]) and error bit. At most one line is sent in a cycle, so the four
fill buses are one 512-bit bus from the fill queue, loaded into the fill
register beside each bank's pins together with that bank's valid. The bank
returns the line's target list 3 cycles after ``fill_valid`` is high at its
pins, and the queue matches target lists to lines in order for each bank. The
table below follows one line from its last beat to its first response, with a
free queue entry and free target ports.

.. list-table::
   :header-rows: 1
   :widths: 8 70

   * - Cycle
     - Event
   * - 0
     - last beat accepted on the AXI bus, loaded into the read data register
   * - 1
     - queue entry claimed, ``u_fill0`` read at the beat's slot
   * - 2
     - line formed from beat 0 and beat 1, loaded into the fill queue and into
       the bank's fill register
   * - 3
     - ``fill_valid`` at the bank pins, loaded into the bank input register
   * - 4
     - B1 work of the fill
   * - 5
     - B2 work of the fill, target list loaded into the ``tgt_*`` register
   * - 6
     - ``tgt_valid`` at the bank pins, loaded into the spine target register
   * - 7
     - target list matched to the oldest waiting line of that bank
   * - 8
     - first chunk of every target loaded into the port output registers
   * - 9
     - ``coreN_rsp_valid`` high at every target port

A line with its target list starts delivery in a cycle in which none of its
target ports is being delivered to by another line, claimed by a waiting bank
response, or needed by an older line that is waiting to start. In the first
cycle every target core takes its lowest waiting chunk, and each further chunk
follows one a cycle in rising chunk order. The queue entry is freed after the
last chunk has been delivered.

The queue depth follows from the time a line holds its entry. A core that waits
on n chunks has its last chunk loaded into its port register at the end of
cycle 7 + n, and it was claimed in cycle 1, so the entry is busy for 7 + n
cycles. At one line every 2 cycles
the queue needs (7 + n) / 2 entries, rounded up, which is 4 for one chunk per
core and 6 when a core waits on all four chunks, so ``FILL_QUEUE_DEPTH`` is 6.
The depth stays 6 if the target list comes one cycle later. Lines for disjoint
ports deliver at the same time, so the rate holds as long as no port is asked
for more than 2 chunks per line on average. A port takes one chunk a cycle, so
a stream in which every line gives one core all four chunks is limited by that
port to one line every 4 cycles.

A line is an error line when ``axi_rresp`` is not OKAY on either beat. It is
delivered as data 0 with the error bit set, once for each waiting chunk. The
bank receives ``fill_err`` and does not install it.

Response ports and starvation guard
-----------------------------------

Each port has one output register, fed by fill delivery and by the heads of the
4 banks' response queues. A response queue has ``RQ_DEPTH`` entries and falls
through when empty, so a hit without contention goes from B3 to the port
register in one cycle. In each cycle fill delivery for the port wins, and
otherwise a round robin picks among the queue heads that target the port.

Fill priority alone could hold a port for as long as lines keep arriving for
it, fill that bank's response queue and stop the bank for every core. A queue
head that has lost its port to fill delivery ``STARVE_LIMIT`` cycles in a row
therefore claims the port. No line may start delivery to a claimed port until
that response has been sent, and lines already delivering continue. Such a
line has at most 3 chunks left, so a response loses its port to fill delivery
no more than ``STARVE_LIMIT`` + 3 = 7 cycles in a row.

Pins and replacement
--------------------

Each line has one pin bit for each of the 4 draw slots. A hit sets the pin of
its slot in B2, and an installed fill sets the pins of its targets' slots in
B2. A pulse on ``draw_done[s]`` passes the top's input register, the spine
register and the bank input register, and clears pin column s of every line in
the next cycle. A pin set in B2 in the same cycle wins over the clear. A
request reaches B2 no earlier than 3 cycles after its handshake, so the pin of
every request accepted in or after the cycle of the pulse is kept. The rule
that the cluster follows is given in the interface specification, Draw slots.

The victim of a fill is an invalid way, else the pseudo-LRU way among the
unpinned ways. The walk steps around pinned ways, so the most recently used
way is taken only when no other way is unpinned. Which of the other unpinned
ways is taken is free. Every pin update made in B2, by a hit or by a fill's targets, is
forwarded to the victim choice of a fill in B1 to the same set in that cycle.
A pinned line is therefore never evicted, even by two fills to one set in
consecutive cycles. When every way of the set is pinned, the fill is delivered
and not installed, so a draw can always progress. Invalid ways hold no pins,
because only reset and invalidation clear valid bits and both also clear the
pins.

Enables and invalidation
------------------------

``CTRL.cache_enable`` reaches every bank as the level ``ctl_enable``. A hit
needs it high, and a fill is installed only while it is high. When a bank sees
it fall, every valid entry becomes no-allocate, and every entry allocated while
it is low is no-allocate, so a line is never installed beside a copy that is
still valid. Disabling the cache invalidates nothing.

A write of 1 to ``INVALIDATE`` sends one ``ctl_invalidate`` pulse to every
bank. In one cycle the bank clears every valid bit and every pin, and sets
closed and noalloc in every valid entry. A fill whose B1 falls in that cycle
does not set its valid bit, because the clear wins. A closed entry takes no
merges and still delivers to its own targets, so a miss after the invalidate
allocates a new entry and reads L2 again.

``CTRL.port_enable[N]`` enters ``coreN_req_ready``, and
``CTRL.counter_enable`` gates the counters. The enables and the invalidate
pulse reach the banks through the spine register and the bank input register,
2 cycles after the control register. The core side of the register handshake
acknowledges a write only after it has reached every bank and port, so each
write takes effect before its PREADY.

Counters
--------

Six 32-bit counters in the top count hits, allocating misses, merges, replays,
fills not installed and fill errors (interface specification, Registers). Each
bank sends a one-cycle pulse per event through the spine register, so a counter
adds up to 4 events a cycle. A fill error is counted once per line at the top,
and such a line also counts as not installed. The counters wrap and count only
while ``counter_enable`` is high. A clear wins over the events of its cycle.
Every event of a request is counted before its response reaches the core port.

Flow control
============

Four credit loops keep every queue from overflowing. B2 never stalls, and every
queue that a request enters is reserved before the request is sent. The loops
are listed below, with the cycles for which a credit is away at the planned
registers and the rate that the reset value sustains.

.. list-table::
   :header-rows: 1
   :widths: 15 14 12 24 24 8 18

   * - Credit
     - Held by
     - Reset value
     - Consumed
     - Returned
     - Loop
     - Sustains
   * - request
     - top arbiter of each bank
     - ``IQ_DEPTH`` = 4
     - grant
     - ``req_credit``, when a request leaves the input queue into B1
     - 4
     - one grant a cycle per bank
   * - response
     - bank
     - ``RQ_DEPTH`` = 6
     - issue of a request or replay into B1
     - in B2 when it does not hit, else ``rsp_credit`` when the response
       leaves the bank's response queue
     - 6
     - one hit a cycle per bank
   * - miss
     - bank
     - ``ARQ_DEPTH`` = 4
     - ``miss_valid``
     - ``miss_credit``, when the AR leaves the bank's AR queue
     - about 6
     - two ARs every 3 cycles per bank, more than one fill every 2 cycles
   * - core response
     - each port
     - ``RSP_CREDITS`` = 8
     - request accepted
     - ``coreN_rsp_credit``
     - 8
     - one request a cycle per port

A returned credit is counted at the end of the cycle in which the receiving
side's input register holds its pulse, and it can be used from the next cycle.
The loops then count as follows.

* Request credits. A grant in cycle g loads the bank input register. The
  request issues in g + 1, ``req_credit`` is high at the bank pin in g + 2 and
  in the spine register in g + 3, and the credit can be used in g + 4. Four
  credits cover the grants of cycles g to g + 3. The input queue has
  ``IQ_DEPTH`` entries counting the input register, so a granted request has a
  place while B1 is taken by a fill or a replay.
* Response credits. A hit issued in cycle t leaves the response queue at the
  end of t + 3. ``rsp_credit`` is high at the bank pin in t + 4 and in the bank
  input register in t + 5, and the credit can be used in t + 6. Six credits
  cover the issues of cycles t to t + 5.
* Miss credits. The pulse passes the bank output register, the spine register,
  the AR queue and back through the spine and bank input registers, about 6
  cycles. Four credits give a bank two ARs every 3 cycles.
* Core response credits. A hit accepted in cycle 0 is at the core in cycle 6.
  A core that frees the entry in that cycle pulses ``coreN_rsp_credit`` then,
  the port's input register holds it in cycle 7, and ready can rise in cycle 8.
  Eight credits cover the requests of cycles 0 to 7. Each cycle that a core
  keeps a response, and each cycle that a miss adds, lowers the port's rate in
  proportion.

The arbiter of a bank grants one of the ports whose skid head targets it, in
round robin, and only with a request credit. A port whose head waits for a bank
holds back the requests behind it, including those for other banks.

Throughput
==========

Each bank issues one request a cycle with the credits above, so the cache
sustains 4 hits a cycle when at least 4 ports each read from their own bank,
because a port takes one response a cycle. When each port's requests mix
banks, head-of-line blocking at the ports lowers the rate.

The AXI read data bus carries one beat a cycle, and a line is 2 beats, so the
L2 side limits fills to one line every 2 cycles. The fill queue sustains that
rate as derived in Fill path. The banks hold up to 4 x ``MSHR_ENTRIES`` = 52
outstanding lines, which covers an L2 latency of up to 92 cycles, from the
AR handshake to the first beat, at one line every 2 cycles. A miss stream
confined to one bank is limited to two ARs every 3 cycles by its 4 miss
credits. Consecutive lines fall in different banks, so a
stream that spreads over two or more banks reaches the full rate.

A port has at most 8 requests outstanding, its credit count. Each entry takes
up to 32 targets, one per core and chunk.

Clocks, resets and test
=======================

Clocks
------

``clk`` (909 ps) drives all logic except the APB side of the register
handshake, which runs on ``pclk`` (10 ns, asynchronous to ``clk``). In the mode
``shift`` both clocks run at 10 ns. The only crossings are the register
handshake with its data and the reset synchronizers.

Resets
------

``rst_n`` is asserted asynchronously and released through the synchronizer
``l15_sync_reset`` in ``clk``, then through two distribution register stages to
every bank and top region. The banks take the stage-2 output as their ``rst_n``
and register it once more as stage 3, and the top regions use a stage-3
register too, so every region leaves reset in the same cycle. ``presetn`` is
synchronized into ``pclk`` for the APB side, and a second synchronizer in
``clk`` resets the core side of the handshake (request synchronizer,
acknowledge and read data register). Each side takes its reset from one
distribution register behind its synchronizer, so that the pins' asynchronous
assertion reaches no flop but the synchronizers' own and no flop with a
synchronous reset sees it between two edges. ``test_mode`` bypasses the
synchronizers.
Flops outside the synchronizers have synchronous resets, because no ASAP7 scan
flop has an asynchronous one. A clock gate in front of flops that have a reset
is enabled while the reset is asserted, so no such flop misses its reset edge.

The handshake outputs ``coreN_req_ready``, ``coreN_rsp_valid``,
``axi_arvalid`` and ``axi_rready`` are ANDed with the ``clk`` synchronizer
output, and ``pready`` with the ``pclk`` one. Both assert asynchronously, so
these outputs fall in the cycle in which the reset pin falls, as long as the
path from the pin through the synchronizer's asynchronous clear and the AND
gate ends within what the output's budget leaves of that cycle. Port timing
gives each path's bound, which counts from the pin; the delay outside the
block, from the register that drives the pin, must fit in the margin that the
routed path leaves, which the integration notes give.

A core reset alone clears all ``clk``-domain state. The cache is empty, the
counters are 0, CTRL is at its reset value and every credit counter is
reloaded. The APB side and the core side of the handshake are not touched, so
an APB transfer in progress waits and is performed once after the reset. The
core reset is the cluster reset and is applied with the cores and the L2 port.
An APB reset alone clears the APB side and the core side of the handshake and
leaves CTRL and the counters as they are. A transfer cut by it is abandoned,
which means that it is not performed, or performed once if the core side had
already performed it. The outcomes at the ports are listed in the interface
specification, Concurrent cases.

The minimum length of each reset is derived in the table below from the
clocks, pipelines and handshakes that it must clear.

.. list-table::
   :header-rows: 1
   :widths: 10 38 36 16

   * - Reset
     - Must clear
     - Needs
     - Minimum
   * - ``rst_n``
     - distribution stages 1 and 2, the stage-3 registers and every ``clk``
       flop behind them, including skid buffers, queues and credit counters
     - 4 ``clk`` edges with ``test_mode`` high, where the pin drives stage 1
       directly (3 stages, then 1 edge at the flops). In functional mode the
       synchronizer holds its output low for 2 edges after release, which
       covers any shorter pulse.
     - 16 ``clk`` cycles, a margin of 12
   * - ``presetn``
     - the APB side in ``pclk``, and the core side of the handshake in
       ``clk`` with its request synchronizer
     - 2 ``pclk`` edges and 2 ``clk`` edges in reset (the distribution
       register, then the flops), so 3 ``pclk`` cycles from any start. The
       core side is cleared within 2 ``clk`` edges and held until the
       ``pclk`` side has cleared the request.
     - 4 ``pclk`` cycles, a margin of 1

No pipeline needs flushing, because every flop is cleared at one edge, and no
credit is in flight across the reset, because the cores and the L2 port are
reset with the block.

Scan and clock gating
---------------------

Full scan covers both levels. The flops are swapped for scan flops after the
floorplan and stitched by location after a first global placement. There are
21 chains (interface specification, Test). Each bank has 4 chains of its own,
and the top has 4 ``clk`` chains and 1 ``pclk`` chain. Synchronizer flops stay
off the chains, so no chain can end on the first stage of a synchronizer. In
the RTL the chains are not stitched and ``scan_out`` is 0.

Clock gates are ``l15_icg`` wrappers with the test enable tied to ``scan_en``.
They gate the wide load-enabled register groups: miss-status entries, response
and fill queue entries, fill and target registers and skid buffer entries.

In the mode ``shift`` (10 ns) ``scan_en`` is timed as a data input at both
levels, with the shift port budget of 4.0 ns, into the scan enable of every
scan flop and the test enable of every clock gate, setup at the slow corner and
hold at the fast one. Its tree is built by the electrical repair, which buffers
it for fanout, slew and capacitance like any other net; the 6 ns that the
budget leaves is over ten times what that tree takes. ``test_mode`` is held at
1 in ``shift``. In the mode ``func`` both are held at 0 at both levels, since
the scan enable is held steady through every capture cycle. The layout runs a
single mode in which ``scan_en`` is free, so that the scan paths get their hold
repair, and its setup is left to ``shift``. The flat timing check times both
modes and confirms that ``scan_en`` reaches every scan enable through buffers
and inverters alone. The kit restrictions are generated without the platform's
stock don't-use list, which bars the scan flops (SDF*) and clock gates (ICG*).

Floorplan
=========

Partition
---------

The partition height is set by the data SRAM, 84.0 um tall, with a 2 um
keep-out above and below. That gives 88 um, which rounds to 326 rows of 0.27
um, 88.02 um.

The width follows from 53% utilization, counted as the area of cells and
macros over the partition area. The macros take 5,969 um2 (4 x 16.72 x 84.0
plus 4 x 14.63 x 6.0). The cells are estimated from the state of Bank
organisation. The miss-status table holds about 3,950 flops, the line state
1,472, the fill input and B1 data 1,040, and the queues, pipeline and target
register about 940, so about 7,400 flops in all. At 0.36 um2 per scan flop and
0.09 um2 for each of the other 15,600 cells, the cells take about 4,100 um2.
The width is then (4,100 + 5,969) / (0.53 x 88.02) = 216 um. The partition is
216 x 88.02 um until the first synthesis gives the cell area; the routed
partition's abstract is 227.232 x 88.02 um.

In the partition (R0, pin edge south) data SRAMs 0 and 1 stand at the west end
and 2 and 3 at the east end, full height, every one facing the logic. The west
pair is placed MY and the east pair R0, because the SRAM pins are on its west
edge in R0. A 4 um channel beside each outer SRAM holds the via stacks from its
M4 pins to the M5 and M6 routes that cross the inner SRAM, whose obstructions
stop at M4. Its 269 pins take 269 of the 1,312 M6 tracks over the inner SRAM.
The positions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 26 18 14

   * - Macro
     - Lower left (um)
     - Size (um)
     - Orientation
   * - ``u_data0``
     - 0, 2.01
     - 16.72 x 84.0
     - MY
   * - ``u_data1``
     - 20.72, 2.01
     - 16.72 x 84.0
     - MY
   * - ``u_data2``
     - 178.56, 2.01
     - 16.72 x 84.0
     - R0
   * - ``u_data3``
     - 199.28, 2.01
     - 16.72 x 84.0
     - R0
   * - ``u_tag0`` to ``u_tag3``
     - in a row along the pin edge, mid-width
     - 14.63 x 6.0
     - R0 or MY

The lookup, the miss-status table and the pin mask sit in the middle next to
the pin edge, in the 141 um between the SRAM pairs. The 994 signal pins are on
M5 along that stretch of the south edge, at twice the track pitch (95 um of the
141 um), with the clock pin at mid-width. Macros are placed in R0, MY, MX or
R180 only.

Die
---

The die is a rectangle with the long axis east-west. Banks 0 and 1 are the
north-west and north-east partitions, and banks 2 and 3 the south-west and
south-east ones. The south partitions are mirrored (MX), so every pin edge
faces the spine. The die is 475.2 by 257.04 um (122,145 um2, a ratio of 1.85)
and must stay within 122,150 um2. Its sizes are derived in the table below.

.. list-table::
   :header-rows: 1
   :widths: 20 18 50

   * - Size
     - Value (um)
     - Derivation
   * - partition
     - 227.232 x 88.02
     - the bank's abstract (Partition)
   * - west and centre channels
     - 10.368
     - 24 steps of 0.432 um, so that every bank copy keeps its pins on the
       top's M5 tracks
   * - spine
     - 81.0
     - about 3,980 tracks across a cut on M2, M4 and M6 for the 3,170 nets
       that cross the centre channel and the 3,420 at the east banks' pins,
       where 52 um gave 2,560
   * - die width
     - 475.2
     - 10.368 + 227.232 + 10.368 + 227.232
   * - die height
     - 257.04
     - 88.02 + 81.0 + 88.02

A gap between two hard objects (partitions and macros), or between one and
the die edge, is a plain channel unless logic cells other than buffers,
inverters, ties, taps and fill cover 10% of it. A plain channel may be at most
12 um wide. Every wider gap must be a placement region that holds the logic
that the data flow puts there. Over the partitions the top has only M7, so the
channels beside them keep rows only within the spine, and the west channel
also beside the corner pins.

The spine is one placement area for the top's own logic. The centre of the
spine stays free of macros, because every east-west top signal crosses it on
M2, M4 and M6. The fill SRAMs stand at the east end, where the fill path
begins. Each beat from the L2 pins on the east edge is loaded into the read
data register slice, written into a fill SRAM, and leaves as a 512-bit line on
the fill bus to the four spine fill registers and the fill queue. The chunk 2
and 3 pins of banks 1 and 3 (``fill_data[511:256]``, 256 pins each on M5) face
the spine from x = 406.2 to 430.7 um, and no partition pin or core port lies
east of them. The fill SRAMs are therefore placed as follows.

* ``u_fill0`` is centred in the spine and spans the chunk 2 and 3 pins, so
  that the spine fill registers of those chunks stand in the strips above and
  below it, each under its own bank's pins.
* ``u_fill1`` stands against the east edge and on the keep-out of bank 3,
  because no pin needs the strip below it. The strip above it is the
  placement region ``fill_axi``, beside the L2 pins.
* The pins of both SRAMs face west: those of ``u_fill1`` into the channel
  between the two, which also holds the read data register slice, and those
  of ``u_fill0`` into the spine, toward the spine fill registers. Facing the
  channel, as up to release 1.2, ``u_fill0``'s read data crossed the SRAM
  before its first repeater, and its reads to banks 0 and 2 made 21 of the
  top's 200 worst routed endpoints (run 038).

The region ``fill_axi`` holds beat 1, the slot state of the 64 slots and the
AR output register. Because the placer keeps every other cell out of a
region, two groups of the east end are not members. The read data register
slice would have its input multiplexers kept outside, and the bank fill
registers are held in place by their own pins. The region lies north of ``u_fill1`` because the east scan
chain ends in the spine's south rows, where a region would also hold the
buffers of ``scan_out[19]``. The port logic of cores 3 and 7 stands west of
the fill SRAMs, beside the arbiters and response queues that it serves,
because the hit path runs from its skid head through an arbiter to the bank
pins within 454.5 ps.

The gaps at the east end are derived in the table below. Cell areas are taken
from the synthesized netlist, with every flop at the size of its scan twin.

.. list-table::
   :header-rows: 1
   :widths: 24 10 16 50

   * - Gap
     - Width (um)
     - Kind
     - Derivation
   * - ``u_fill0`` to ``u_bank1``, ``u_bank3`` to ``u_fill0``
     - 17.1 each
     - open spine rows
     - (81.0 - 46.8) / 2. Each strip holds the 256 chunk 2 and 3 spine fill
       registers of its bank, 93.3 um2 or 22% of its 421.9 um2 of rows after
       the 2 um keep-outs, and would reach 10% up to 28 um tall. No region
       is drawn, because the registers' pins hold them there.
   * - ``u_fill0`` to ``u_fill1``
     - 11.0
     - channel
     - ``u_fill1`` begins at x = 441.95 um, so ``u_fill0`` spans the pins up
       to 430.7 um with a gap of at most 11.25 um. The channel holds the
       SRAMs' pins and the read data register slice (536 cells, 195 um2).
   * - ``u_fill1`` to ``u_bank1``
     - 32.2
     - region ``fill_axi``
     - 81.0 - 46.8 - 2.0. Its 441 members take 161 um2, 17% of its 925 um2
       of rows after the keep-outs.
   * - ``u_bank3`` to ``u_fill1``
     - 2.0
     - plain channel
     - the keep-out of the macros

Signals cross the fill SRAMs on M5 to M7, above their obstructions. Each SRAM
has 731 M6 tracks east-west and 692 M5 and 519 M7 tracks north-south, less
the straps. The half of the fill bus from ``u_fill1`` leaves the channel
westward on M6 over ``u_fill0`` and through its strips, the half from
``u_fill0`` leaves its west edge into the spine, ``u_fill0``'s write data,
address and enables cross it from the channel, and the 335 L2 pins reach
the channel on M6 over ``u_fill1``. The placer draws about a fifth of the chunk 2 and 3
registers into the other bank's strip, and their wires cross ``u_fill0`` on
M5 and M7, which at the middle of the SRAM use 234 of 587 and 157 of 399
free tracks (release 1.2). The 256 read data pins of ``u_fill0`` lie in a
band of 12.3 um, whose 180 free M6 tracks carried 145 to 164 fill bus wires
westward while the SRAM faced east.

The regions of the die are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 24 20 12 30

   * - Region
     - Lower left (um)
     - Size (um)
     - Orientation
     - Contents
   * - west channel
     - 0, 0
     - 10.368 x 257.04
     -
     - clock root buffer, corner pin buffers, APB and reset logic, with rows
       from y = 48.02 um to the top of the spine
   * - ``u_bank2``
     - 10.368, 0
     - 227.232 x 88.02
     - MX
     - bank 2
   * - ``u_bank3``
     - 247.968, 0
     - 227.232 x 88.02
     - MX
     - bank 3
   * - spine
     - 10.368, 88.02
     - 464.832 x 81.0
     -
     - port logic, arbiters, response queues, fill queue and delivery, AXI,
       registers
   * - ``u_bank0``
     - 10.368, 169.02
     - 227.232 x 88.02
     - R0
     - bank 0
   * - ``u_bank1``
     - 247.968, 169.02
     - 227.232 x 88.02
     - R0
     - bank 1
   * - centre channel
     - 237.6, 0 and 237.6, 169.02
     - 10.368 x 88.02 each
     -
     - no rows
   * - ``u_fill0``
     - 397.7, 105.12
     - 33.25 x 46.8
     - R0
     - centred in the spine, facing west
   * - ``u_fill1``
     - 441.95, 90.02
     - 33.25 x 46.8
     - R0
     - against the east edge and bank 3's keep-out, facing west
   * - ``fill_axi``
     - 441.95, 136.82
     - 33.25 x 32.2
     -
     - beat 1, slot state and AR output register (441 cells)

Pins
----

The top pins are placed as listed below. Pin counts are at twice the track
pitch of the layer.

.. list-table::
   :header-rows: 1
   :widths: 28 12 34 8 14

   * - Pins
     - Count
     - Place
     - Layer
     - Length (um)
   * - core 0 to 3 ports
     - 183 each
     - north edge, each core in its own quarter (118.8 um)
     - M7
     - 23.4 each
   * - core 4 to 7 ports
     - 183 each
     - south edge, each core in its own quarter
     - M7
     - 23.4 each
   * - AXI (``axi_*``)
     - 335
     - east edge, within the spine
     - M6
     - 46.5 of 81
   * - clocks, resets, APB, ``draw_done``, test
     - 133
     - west edge at the south-west corner, beside the cluster's clock root
     - M6
     - 17.0

Layers and power grid
---------------------

Signals use M1 to M6 in the partitions and M1 to M7 at the top. M8 and M9 carry
power only. Top wires cross the partitions on M7. The partition grid has M1 and
M2 rails and M5 and M6 straps, with its power pins on M6. The top grid adds M8
and M9 straps, which reach the partitions' M6 pins through M7 vias.

Routing across the spine
------------------------

Above the partitions the top has only vertical M7, so every east-west signal
crosses the spine on M2, M4 and M6. A cut clear of macros had 52 um x
(1/0.036 + 1/0.048 + 1/0.064) = 3,340 horizontal tracks in the first spine,
of which M4 and M6 hold 1,895. The spine of 81 um has about 5,200, less the
straps, and global routing counts 3,047 nets on 4,666 free tracks at the
centre cut.
The wires that cross the centre of the spine are estimated from the bus widths
below.

.. list-table::
   :header-rows: 1
   :widths: 50 14

   * - Group
     - Wires
   * - fill bus to the west banks (512 data, entry, error, valids)
     - 519
   * - target lists of the west banks to the fill queue
     - 458
   * - fill delivery to the 4 west ports
     - 544
   * - skid heads and grants between the halves
     - 384
   * - response queue heads between the halves
     - 548
   * - misses, credits, control and events
     - 114
   * - Total
     - 2,567

The crossing takes 77% of all horizontal tracks, so about 670 wires must use M2
in the spine rows. Placing the fill SRAMs at the east end keeps this cut clear.
The global route of the top decides, and the track count at each spine cut is
kept in the floorplan record. Each micrometre of spine height adds 36 tracks on
M4 and M6.

Budgets
=======

Clock
-----

The insertion delay from the corner pin to any sink may not exceed 595 ps. It is
split as shown below.

.. list-table::
   :header-rows: 1
   :widths: 60 14

   * - Segment
     - Budget
   * - top trunk, corner pin to each partition's clock pin (427 um to
       ``u_bank1``)
     - 300 ps
   * - partition tree, clock pin to every sink (196 um at most)
     - 260 ps
   * - reserve
     - 35 ps
   * - insertion limit
     - 595 ps

The trunk is routed on M6 and M7 with a double-width rule, and 300 ps over
427 um allows 0.70 ps per um of buffered trunk. The farthest sink, the
north-east corner of ``u_bank1``, is 680 um of wire from the corner pin. Skew
across all sinks of both levels may not exceed 100 ps, so the top balances its
own sinks, the port registers included, to the latency of the routed
partition's timing view, about 300 + 260 = 560 ps. The two fill SRAMs are
the exception. They are clocked up to 50 ps at SS ahead of the read data
slice that writes them, so that the slice's data needs less padding for
their 50 ps hold, and that lead is part of the 100 ps.

Port timing
-----------

Port delays are referenced to the mean clock arrival at the port registers, a
virtual clock with the latency of those registers (560 ps planned, the routed
figure once measured). The budgets below leave the internal share after the
external delay and 27 ps of setup uncertainty. Hold uses 8 ps of uncertainty
and a minimum external delay of 0. Every path carries 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 36 18 18 18

   * - Ports
     - Clock period
     - External delay
     - Internal share
   * - ``coreN_*``, ``draw_done``
     - 909 ps
     - 360 ps
     - 522 ps
   * - ``axi_*``
     - 909 ps
     - 480 ps
     - 402 ps
   * - APB
     - 10 ns
     - 4.0 ns
     - 5.97 ns

A reset pin is driven from a register of its clock. Its assertion reaches the
handshake outputs through the synchronizer's asynchronous clear, and each
such path is bounded by the period less the output's external delay, counted
from the pin (Resets).

.. list-table::
   :header-rows: 1
   :widths: 40 12 18 30

   * - Path
     - Mode
     - Bound
     - Timed by
   * - ``rst_n`` to ``coreN_req_ready``, ``coreN_rsp_valid``
     - func
     - 909 - 360 = 549 ps
     - constraints, sign-off
   * - ``rst_n`` to ``axi_arvalid``, ``axi_rready``
     - func
     - 909 - 480 = 429 ps
     - constraints, sign-off
   * - ``presetn`` to ``pready``, ``pslverr``
     - func
     - 10 - 4.0 = 6.0 ns
     - own check ``reset_paths``
   * - either pin to every output above
     - shift
     - 10 - 4.0 = 6.0 ns
     - own check ``reset_paths``

The constraints give ``rst_n`` in func a maximum delay of one core period to
these outputs, from which the timer takes each output's external delay. They
cannot bound the other rows: a maximum delay is held to 909 ps, the
specification's limit for crossings and asynchronous inputs, and a 6.0 ns
bound behind a 4.0 ns output budget would need 10 ns. The own check times
every row on the routed top at SS and FF and judges those two. A timer
carries a flop's clear through to its output only with its clear and preset
arcs enabled, which the constraints enable.

Partition pins
--------------

The partition's constraints split each period at the bank pins as shown below.
The top side is the share given to the top as input and output delay in the
partition's constraints.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22

   * - Pins
     - Top side
     - Partition side
   * - ``req_*``, ``rsp_*`` (hit path)
     - 50%, 454.5 ps
     - 427.5 ps
   * - every other signal pin (registered on both sides)
     - 30%, 272.7 ps
     - 609.3 ps

The hit path is combinational on the top side and crosses up to 480 um of spine,
from bank 0 (north-west) to the port logic of core 7 (south-east), through the
arbiter or the response queue and port multiplexers, so it gets half the
period. The other pins have only the wire from the spine register beside the
pins. The partition side after 27 ps of uncertainty holds the input and output
registers at the pins. Flat timing across the hierarchy checks the whole path.

Stage budgets
-------------

The SRAM timing views are typical only, so SRAM arcs carry a 10% derate, which
makes the 218 ps read 240 ps. The derate also covers the SRAMs' setup and
hold checks, which become 55 ps. The figures that rest on them are
estimates. The tightest stage is the request's B2 work, which holds the tag
compare, the miss-status match and the outcome after a tag SRAM read. It has
909 - 27 - 240 - 55 = 587 ps (estimate) for the compare, the
way encoding and the data SRAM address. The miss-status match starts at the
beginning of the cycle from the B1 flops, in parallel with the SRAM read. The
data read of B3 has 909 - 27 - 240 = 642 ps (estimate) to reach the bank output
register from the SRAMs at the partition ends.

Stage margins
-------------

Both levels use one file of stage margins and one layer RC table. A setup
margin is added to the 27 ps of setup uncertainty at its stage, so that the
stage reports its slack against it and repairs to it. It covers what the stage
does not yet see, so that the stage is no more than 30 ps optimistic on the
200 worst routed endpoints. Hold margins are repair targets alone.

Before the clock tree the clocks are ideal. Each level then gives its clock
the arrivals that its routed tree has, as listed below, and adds the skew
between registers to the setup uncertainty. Only the differences between
these arrivals change a path's slack, because port delays count from the
clock's own latency. The clock gates lead their registers by the branch below
them. A latency set on a gate's clock pin would reach the registers behind
it, so every register's clock pin gets the registers' own. A partition's
timing view holds its own tree, and the timers take an ideal latency at its
clock pin as the latency to its registers, taking the view's tree off it, so
the partitions' clock pins get the top's share plus the view's tree (177 ps
late, 144 ps early in the bank's slow view). The arrivals are those of run
038's routed trees at SS, midway between early and late.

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

The margins are derived from the gap between each stage's slack and the
routed, extracted slack of the 200 worst endpoints, split by path class and
cause, and measured on the bank in runs 014 to 016. With 20 ps, placement was
up to 48 ps optimistic, on data paths that later grow by hold buffers at the
SRAM inputs, by detours, and by the sizing for area that the repair after
global routing does on paths that meet; 40 ps brought it to 17 ps. The clock
tree stage was up to 11, 39 and 48 ps optimistic in three runs with 20 and
30 ps, on register paths that the same sizing slows by 50 to 80 ps, so it
keeps 50 ps. Global routing was 11 to 12 ps pessimistic with its 10 ps, which
make the routed repair aim a little beyond the loss of detailed routing.
Detailed routing keeps 5 ps of setup and 5% of the slew and capacitance
limits, because the sign-off's extraction read one buffer input of the top
0.8% over the slew limit that the router's had read within it. The ECO keeps
5 ps of setup and 10% of the slew and capacitance limits, so it repairs to
90% of each.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Stage
     - Setup margin
     - Hold margin
     - What the stage does not yet see
   * - placement
     - 40 ps
     - 0 ps
     - clock tree, hold buffers, routed wires, later sizing
   * - clock tree
     - 50 ps
     - 10 ps
     - routed wires, later sizing
   * - global route
     - 10 ps
     - 5 ps
     - detailed routing and extraction
   * - detailed route
     - 5 ps
     - 0 ps
     - the sign-off's extraction
   * - ECO
     - 5 ps
     - 5 ps
     - the sign-off's extraction

The margins leave each stage pessimistic on average, and the figures of the
release run are given in the runs record. That pessimism costs repair only
where a stage's slack goes negative, and the repair after global routing
gives back for area the slack of paths that meet, so the routed bank keeps
little more than the global route margin on its worst paths.

At the top the gap is set by structure that no single margin covers. The fill
bus runs about 400 um from the fill SRAMs to the spine fill registers of
banks 0 and 2, and the repairs after global routing buffer its wires for slew
and size its drivers down, which takes up to 125 ps of slack that no
pre-route stage sees. The hold buffers on the AXI inputs and on the partitions'
inputs are likewise invisible before the tree, where the clocks are ideal.

Power and IR drop
-----------------

The static IR-drop limit is 3% of 0.63 V per rail. The drops of the two levels
add, so the limit is split as shown below.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14

   * - Level
     - Share
     - Drop
   * - ``l15_bank``
     - 0.6%
     - 3.8 mV
   * - ``l15``
     - 2.4%
     - 15.1 mV
   * - Total
     - 3.0%
     - 18.9 mV

The SRAM power is taken as given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 12

   * - Macro
     - Count
     - Each
     - Total
   * - ``fakeram_256x128``
     - 16
     - 5 mW
     - 80 mW
   * - ``fakeram7_64x28``
     - 16
     - 1 mW
     - 16 mW
   * - ``fakeram7_64x256``
     - 2
     - 6 mW
     - 12 mW
   * - Total
     - 34
     -
     - 108 mW

A partition draws 24 mW of SRAM power over 216 x 88 um, 1.26 W/mm2 before any
logic. The logic power comes from the activity of the bench's workload run. The
top is fed where the chip's bumps meet its M9 straps, one bump of each rail
every 50 um, each modelled as the strap points under a 16 um pad. Its drop
includes the partitions' current. With M7 straps every 10.8 um and M8 and M9
straps every 12.5 and 10 um the top read 3.3% at the partitions, most of it
along the partitions' M6 pins and the M8 straps. The grid therefore has M7
every 5.4 um and M8 and M9 straps of 2 um, the widest the kit allows, every
6.25 and 6 um, and reads 1.62% (VDD) and 1.90% (VSS).

Threshold voltage and correlation
---------------------------------

The flow holds the targets below.

.. list-table::
   :header-rows: 1
   :widths: 60 30

   * - Target
     - Limit
   * - SLVT cells, at each level
     - at most 25% of cells
   * - wire capacitance after global routing against extraction, nets over
       20 um
     - within 15% for 90% of nets
   * - pre-route slack of the 200 worst routed endpoints, at every pre-route
       stage
     - no more than 30 ps better than routed

The layer RC table is fitted to the sign-off's slow-corner extraction of both
routed levels, and measured on a later run's global routes and extractions,
never on the run that it was fitted to. Each stage estimates its wires as
follows.

* Placement and clock tree: one capacitance and resistance per um of the
  Steiner tree for signal wires and one for clock wires. A wire has no layer
  and no neighbours yet, so this stage's error is covered by its setup margin
  and, at the top, by slew repair to half the limit.
* Global routing: each route layer by layer. The layout tool splits each
  net's length on a layer into a lone and a crowded part, by how full the
  global route's cells are where it runs, and the table gives each layer a
  capacitance and a factor for each part (crowding factors).
* Detailed routing, ECO and final: the layout tool's extraction with the
  kit's rules. It reads about 5% (bank) and 7% (top) more capacitance than
  the sign-off's extraction on the median, which the routed repairs pay for
  in setup and which the ECO's hold margin covers.

The flow's own estimates of the fitted run's stage databases are made again
with one layer at unit resistance and capacitance and every other at none,
once for the lone part and once for the crowded part, which gives each net's
lone and crowded length on that layer as the estimate draws it. The lone and
crowded capacitance and the resistance of each layer are then the
least-squares fit of the relative error over the signal nets longer than
20 um, with a net paired only where both sides give it the same pins and left
out where a first plain fit is off by a factor of three. The vias keep the
extraction rules' resistance. Before global routing a wire has no layer, so
its capacitance is fitted to the Steiner estimate of placement, and its
resistance is that of the fitted layers weighted by the length that routed
nets of its kind have on each.

The table in use holds the values fitted to run 011 with the layout tool's
own factors, 0.682 and 1.636. Factors fitted to run 024 brought the share of
nets within 15% nearer (72.7% in the bank and 78.4% at the top, against 67.2%
and 77.2%), but the top's global route stage then padded misses that no other
stage saw, and its hold buffers exceeded the release's bound; that table is
not in use (Layout flow, Wire parasitics).

Crowding explains most of the error, but not enough of it for the target.
The global route gives each layer's length within 15% for 95% of the bank's
nets and 96% of the top's. The rest of the error is capacitance per um, which
follows a net's coupling to its neighbours (correlation +0.84 in the bank and
+0.82 at the top with the extraction's coupling share, +0.64 and +0.77 with
the estimate's crowded share). Even among nets of one fifth of coupling
share the capacitance per um spreads by about 20% from the 10th to the 90th
percentile, so a table priced by the global route's crowding brings about
three quarters of the bank's nets and four fifths of the top's within 15%,
not 90% (release 1.1's layouts, runs 025 and 026).

Size
----

The partition's cell count sets ``MSHR_ENTRIES``. Each entry costs about 440
cells, most of them the 32 target fields of seven flops that load by enable.
The counts below come from synthesis of the bank alone at the slow corner,
with registers kept as written and scan not yet inserted.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ``MSHR_ENTRIES``
     - cells
     - registers
     - note
   * - 8 (fields by clock gate)
     - 14,912
     - 5,515
     - first synthesis
   * - 12 (fields by clock gate)
     - 17,360
     - 6,594
     - first synthesis
   * - 16 (fields by clock gate)
     - 20,344
     - 7,663
     - first synthesis, chosen then
   * - 12
     - 22,468
     - 6,596
     - fields by load enable
   * - 13
     - 23,366
     - 6,863
     - fields by load enable, chosen
   * - 14
     - 24,247
     - 7,130
     - fields by load enable
   * - 16
     - 26,494
     - 7,665
     - fields by load enable

Thirteen entries bring the partition nearest its estimate of 23,000 cells. The
top's own logic synthesizes to 36,535 cells with 14,578 registers, more than
twice its estimate of 16,000, because the response queues, the fill queue with
its target lists, the four spine fill registers and the port registers alone
hold about 11,900 flops, and every flop of the kit has an inverted output. It
stays within 1.5 times the top's planned size of 32,000 cells.

Integration requirements
========================

The cluster must meet the requirements below. The integration notes give the
context.

* The clock at the interface registers of the cores and of the L2 port must
  arrive 560 ps after the clock at the ``clk`` pin, within plus or minus 50 ps,
  at the slow corner. This is the latency of the port registers to which the
  port delays are referenced, and the tolerance keeps those registers inside
  the block's 100 ps skew window. The routed figure replaces 560 ps once
  measured.
* ``rst_n`` is the cluster reset and is applied with the cores and the L2 port.
* Each core has 8 response entries and pulses ``coreN_rsp_credit`` only when it
  frees one.
* The cluster raises ``draw_done[s]`` as stated in the interface specification,
  Draw slots.
* The APB bus waits while the cluster's core domain is held in reset.

Verification
============

The self-checking testbench compares every response with a reference model and
prints the figures ``hits_per_cycle``, ``fills_per_cycle`` and
``hit_latency_cycles``, which are held to 4.0, 0.5 and 8. Its runs are selected
by ``+test=NAME`` as listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 70

   * - Run
     - Checks
   * - ``workload``
     - sustained hits and fills, including cores that wait on several chunks,
       and the activity for power
   * - ``latency``
     - hit latency without contention
   * - ``random``
     - random traffic over a few lines, every case of the interface
       specification, Concurrent cases, and one response per request
   * - ``merge``
     - one core reading whole missing lines while others hit the same bank
   * - ``invalidate``
     - invalidation and enable changes against open misses and hits in flight
   * - ``pins``
     - draw slots, back-to-back fills to one set, all ways pinned
   * - ``starve``
     - fill streams against hits at one port, and the starvation bound
   * - ``reset_core``
     - core reset alone in mid-traffic and in every ``clk`` cycle of an APB
       transfer, at minimum length
   * - ``reset_apb``
     - APB reset alone in mid-transfer, at minimum length
   * - ``reset_both``
     - both resets together from a random state
   * - ``registers``
     - register map, access types, PSLVERR and handshake latency

Protocol models
---------------

The merge, fill, replay, invalidate and pin rules are model-checked with two
small models (``make model``, outside CI), each at the smallest size at which
requests collide. The message model has 2 cores with 2 tags, 1 set of 2 ways,
3 lines of 2 chunks, 2 miss-status entries, a replay queue of 1 and 1 draw
slot, and L2 returns fills out of order and with errors. The pipeline model
steps B1, B2 and B3 every cycle with the tag, valid, pin and miss-status
tables, the input queue, the replay queue with its reservations and the
response credits, and runs five combinations of replay depth (1 or 2),
response credits (1 or 2) and reads in flight (2 or 3). The table below gives
their size and run time on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - Model
     - States
     - Time
   * - messages
     - 1,043,015
     - 96 s
   * - bank pipeline
     - 2,353,083
     - 116 s

Both check that every accepted read gets exactly one response with the right
line and chunk, that data is never older than an invalidate that completed
before the read was accepted, that a line is held in one way only, that a
pinned line is never evicted, that no queue overflows and that every read can
still be answered. The models settled the rules below, which the sections above
state and the named runs test.

* A replay that reissues turns its own queue slot into its reservation and
  needs only a response credit. Counting its own slot against the queue, as a
  first reading of the reservation rule did, deadlocks a full replay queue
  (``merge``, replay queue full with new reads waiting).
* A fill at B1 in the cycle of an invalidate is not installed. It sets no pins
  at B2 and counts as a no-allocate fill, because a pinned invalid way was
  reached otherwise (``invalidate``).
* An invalidate wins over every other write of its cycle, so an entry
  allocated in that cycle is closed from the start (``invalidate``).
* Pin forwarding from B2 to a fill's victim choice at B1 is needed when two
  fills to one set follow each other (``pins``).
* A miss after an invalidate must not merge into the closed entry, and an
  entry allocated while the cache is disabled must not install, or a line
  could be stale or held in two ways (``invalidate``).

The models leave out a second draw slot (14 million states were not finished
after 9 minutes), exact credit return delays, skid depths above 1, the
pseudo-LRU tree, the target list timing and the top's fill delivery. A draw
done pulse never meets a pin set of its own slot in the models, because the
cluster raises it only after the draw's responses have returned. That case is
covered by the ``pins`` run alone.

Risks
=====

The 595 ps insertion limit is the tightest budget, because nearly every sink is
far from the corner clock entry and each partition adds its own tree under the
same cap.

The spine crossing of Routing across the spine leaves little room on M4 and M6.

The B2 stage holds the tag compare, the miss-status match and the outcome in one
cycle after a 240 ps SRAM read, and pipelining cannot remove it.

The top's estimate of 16,000 cells is at risk. The fill queue, the fill
registers beside the banks, the response queues and the port output registers
alone hold about 9,500 flops (6 x 512, 4 x 512, 4 x 6 x 137 and 8 x 136).

The die ratio follows from the partition width, so it is checked after the
first synthesis.
