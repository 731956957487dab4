=======================
Interface specification
=======================

.. sectnum::

Ports
=====

The cache is seen from outside through 8 core ports, the ``draw_done`` pulses,
an AXI4 read master towards L2, an APB3 slave, and the clock, reset and test
pins. Every port except the APB slave is in the ``clk`` domain. Inputs are
captured in registers or in the skid buffers, and outputs come from registers.
The port timing budgets are given in the specification, Port timing.

Clocks and resets
-----------------

The clock and reset pins are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB-domain reset, active low, asserted asynchronously

Core ports
----------

Each core N, from 0 to 7, has the ports below.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 56

   * - Port
     - Dir
     - Width
     - Description
   * - ``coreN_req_valid``
     - in
     - 1
     - a request is offered
   * - ``coreN_req_ready``
     - out
     - 1
     - the port takes a request in this cycle
   * - ``coreN_req_addr``
     - in
     - 36
     - address of a 16-byte chunk (specification, Address map)
   * - ``coreN_req_tag``
     - in
     - 6
     - core's tag, returned with the response
   * - ``coreN_req_slot``
     - in
     - 2
     - draw slot of the request
   * - ``coreN_rsp_valid``
     - out
     - 1
     - a response, one cycle each
   * - ``coreN_rsp_tag``
     - out
     - 6
     - tag of the request answered
   * - ``coreN_rsp_data``
     - out
     - 128
     - the 16-byte chunk, 0 on an error
   * - ``coreN_rsp_err``
     - out
     - 1
     - L2 returned an error for the line
   * - ``coreN_rsp_credit``
     - in
     - 1
     - one cycle for each response entry freed in the core

Draw slots
----------

The draw pins are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``draw_done``
     - in
     - 4
     - one-cycle pulse on bit s when the draw on slot s has ended

L2 read master
--------------

The AXI4 read channels are listed below. The block has no write channels.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_arvalid``
     - out
     - 1
     - read address valid
   * - ``axi_arready``
     - in
     - 1
     - read address ready
   * - ``axi_araddr``
     - out
     - 40
     - byte address of the line
   * - ``axi_arid``
     - out
     - 6
     - read ID
   * - ``axi_arlen``
     - out
     - 8
     - burst length
   * - ``axi_arsize``
     - out
     - 3
     - beat size
   * - ``axi_arburst``
     - out
     - 2
     - burst type
   * - ``axi_arcache``
     - out
     - 4
     - memory type
   * - ``axi_arprot``
     - out
     - 3
     - protection
   * - ``axi_rvalid``
     - in
     - 1
     - read data valid
   * - ``axi_rready``
     - out
     - 1
     - read data ready
   * - ``axi_rdata``
     - in
     - 256
     - read data beat
   * - ``axi_rid``
     - in
     - 6
     - read ID of the beat
   * - ``axi_rresp``
     - in
     - 2
     - read response
   * - ``axi_rlast``
     - in
     - 1
     - last beat of the burst

APB slave
---------

The APB3 slave runs on ``pclk`` and has the ports below.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``paddr``
     - in
     - 12
     - byte address
   * - ``psel``
     - in
     - 1
     - select
   * - ``penable``
     - in
     - 1
     - access phase
   * - ``pwrite``
     - in
     - 1
     - write
   * - ``pwdata``
     - in
     - 32
     - write data
   * - ``prdata``
     - out
     - 32
     - read data, defined while ``pready`` is high
   * - ``pready``
     - out
     - 1
     - transfer completes
   * - ``pslverr``
     - out
     - 1
     - transfer error, low while ``pready`` is low

Test
----

The test pins are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers, so the reset pins drive the resets
   * - ``scan_in``
     - in
     - 21
     - chain inputs
   * - ``scan_out``
     - out
     - 21
     - chain outputs

Core protocol
=============

Requests
--------

A request transfers in a cycle in which ``coreN_req_valid`` and
``coreN_req_ready`` are both high. Ready never depends on valid in the same
cycle, and only the values in the transfer cycle count, so the block places no
rule on valid, address, tag or slot while ready is low. Ready is high only while
all of the following hold:

* ``CTRL.port_enable[N]`` is 1,
* the port's response credit count is above 0,
* the port's 2-entry skid buffer has room,
* the core domain is out of reset.

A port whose oldest waiting request targets a bank that cannot take it holds
back the requests behind it, including those for other banks. Clearing
``port_enable[N]`` stops new requests. Requests already accepted are answered,
and their credits return as usual.

Responses
---------

Every accepted request gets exactly one response, a cycle with
``coreN_rsp_valid`` high and the request's tag on ``coreN_rsp_tag``. The
response has no ready, so the core must take a response in any cycle. The data
is the addressed chunk as L2 holds it. On an L2 error the response carries
``coreN_rsp_err`` high and data 0. Responses to one core may come back in any
order. The block never compares core tags, so a core that reuses a tag before
its response returns gets two responses with that tag in either order.

A hit without contention takes 6 cycles from the transfer cycle to the cycle
with ``coreN_rsp_valid`` high. The first response of a fill comes 9 cycles after
the cycle in which its last beat is accepted on the AXI bus, when a fill queue
entry and its target ports are free. A core that waits on several chunks of one
line receives them in consecutive cycles in rising chunk order, the first in the
same cycle as every other core waiting on that line.

Credits
-------

Each port loads 8 response credits at reset. Accepting a request consumes one,
and each cycle with ``coreN_rsp_credit`` high returns one. The core must have 8
response entries and pulse ``coreN_rsp_credit`` once for each entry that it
frees, in the cycle in which it receives the response or later, never before.
It must never return more credits than it has received responses. When the count was 0,
``coreN_req_ready`` is high again in the second cycle after the pulse, unless
the port is disabled or its skid buffer is full.

Draw slots
==========

A request names the draw slot (0 to 3) of its draw. A hit pins its line for
that slot, and a fill pins its line for the slots of its targets, so the line
cannot be evicted while the draw runs. A pulse on ``draw_done[s]`` unpins slot s
in every line. The cluster must pulse ``draw_done[s]`` only after every response
of the draw on slot s has been received, and may send the next draw's requests
on slot s from the cycle of the pulse on. The pin of every request accepted in
or after that cycle is kept, and every older pin of slot s is cleared. A bit
held high for several cycles acts as one pulse per cycle.

L2 read master
==============

Read address
------------

Each miss that allocates an entry issues one read of one 64-byte line. The
address channel carries the fields below.

.. list-table::
   :header-rows: 1
   :widths: 16 34 40

   * - Field
     - Value
     - Note
   * - ``axi_araddr``
     - {``addr[35:2]``, 6'b0} of the miss
     - 64-byte aligned, never crosses 4 KB
   * - ``axi_arid``
     - {bank, entry}
     - entry below ``MSHR_ENTRIES``, one read per ID outstanding
   * - ``axi_arlen``
     - 1
     - 2 beats
   * - ``axi_arsize``
     - 5
     - 32 bytes a beat
   * - ``axi_arburst``
     - 1
     - INCR
   * - ``axi_arcache``
     - 4'b0010
     - normal, non-cacheable, modifiable
   * - ``axi_arprot``
     - 3'b000
     - unprivileged, secure, data

``axi_arvalid`` stays high with its fields unchanged until ``axi_arready`` is
high. Up to 4 x ``MSHR_ENTRIES`` reads are outstanding, at most one per ID. The
reads of one bank are issued oldest first, and the banks share the bus in round
robin.

Read data
---------

A burst has two beats, which carry the chunks as shown below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 30

   * - Beat
     - ``axi_rlast``
     - ``axi_rdata[127:0]``
     - ``axi_rdata[255:128]``
   * - 0
     - 0
     - chunk 0
     - chunk 1
   * - 1
     - 1
     - chunk 2
     - chunk 3

L2 must return exactly two beats for each read, in order, with ``axi_rlast`` on
the second, and only for IDs that have a read outstanding. Beats of different
IDs may interleave, and bursts may complete in any order. ``axi_rready`` is
high except while the core domain is in reset, and in the cycle after a cycle
in which the block read a line that had to wait in the fill buffer (because the
fill queue was full at its last beat) and a beat was accepted. It stays low
while such lines are read in consecutive cycles.

Errors
------

A line is an error line when ``axi_rresp`` is not OKAY (EXOKAY included) on
either beat. Every chunk on which a core waits is then answered with data 0 and
``coreN_rsp_err`` high. The line is not installed, so a later request to it
reads L2 again. ``FILL_ERROR_COUNT`` and ``NOALLOC_COUNT`` each count the line
once.

APB slave
=========

Handshake
---------

Every transfer, mapped or not, crosses into the core domain through a request
and acknowledge handshake and is performed there once. The setup phase takes
one ``pclk`` cycle, and ``pready`` is low in it. While the core domain is out of
reset a transfer has 3 to 6 wait states, counted as the access-phase cycles with
``pready`` low. The spread comes from the acknowledge crossing and from the
previous transfer's return to idle, which the next transfer waits for.
``pready`` is high for one cycle, together with ``prdata`` and ``pslverr``.

A transfer that starts while the core domain is in reset, or that has not yet
been performed when the core reset is asserted, waits with ``pready`` low. It is
performed once after the core domain leaves reset, and ``pready`` rises within 6
``pclk`` cycles after ``rst_n`` rises. A write that waited is applied on top of
the reset values. A transfer whose access was performed before the core reset
was asserted is not performed again. Its ``pready`` can come during or after the
reset, and a write of that kind is then overwritten by the reset values. The APB
bus stalls for as long as the core domain is held in reset.

A transfer may start in the first ``pclk`` cycle after ``presetn`` rises. Its
wait states then include up to 3 cycles in which the APB side leaves reset.

An access with ``paddr[1:0]`` not 0, or to an offset from 0x028 to 0xFFC, ends
with ``pslverr`` high. A read of it returns 0 and a write does nothing. A write
to a read-only register is ignored without an error. Every write takes effect
in the banks and ports before its ``pready``.

Registers
---------

The registers are listed below. Offsets are byte offsets, and bits not named
read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 14 44

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000FF03
     - [0] cache_enable, [1] counter_enable, [15:8] port_enable
   * - 0x004
     - ``INVALIDATE``
     - WO, reads 0
     - 0
     - [0] write 1 to invalidate every bank
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [3:0] bank busy, [4] fill path busy
   * - 0x00C
     - ``COUNTER_CLEAR``
     - WO, reads 0
     - 0
     - [0] write 1 to clear the six counters
   * - 0x010
     - ``HIT_COUNT``
     - RO
     - 0
     - hits, all banks
   * - 0x014
     - ``MISS_COUNT``
     - RO
     - 0
     - misses that allocated an entry
   * - 0x018
     - ``MERGE_COUNT``
     - RO
     - 0
     - misses merged into an open entry
   * - 0x01C
     - ``REPLAY_COUNT``
     - RO
     - 0
     - requests placed in a replay queue, once per replay
   * - 0x020
     - ``NOALLOC_COUNT``
     - RO
     - 0
     - fills delivered and not installed
   * - 0x024
     - ``FILL_ERROR_COUNT``
     - RO
     - 0
     - lines with an L2 error

The fields have the meanings below.

.. list-table::
   :header-rows: 1
   :widths: 28 62

   * - Field
     - Meaning
   * - ``CTRL.cache_enable``
     - 1 lets lookups hit and fills install. 0 makes every lookup miss and
       installs nothing, and lines already valid stay valid.
   * - ``CTRL.counter_enable``
     - 1 lets the counters count. 0 holds them.
   * - ``CTRL.port_enable[N]``
     - 1 lets core port N accept requests.
   * - ``INVALIDATE[0]``
     - Writing 1 empties every bank and closes every open miss. The write
       completes after every bank has applied it. Writing 0 does nothing.
   * - ``STATUS[3:0]``
     - Bit b is 1 while bank b has a valid miss-status entry or a waiting
       replay.
   * - ``STATUS[4]``
     - 1 while a read waits to be issued or is outstanding, or the fill path
       holds a queued or waiting line.
   * - ``COUNTER_CLEAR[0]``
     - Writing 1 sets the six counters to 0. A clear wins over the events of
       its cycle.
   * - counters
     - 32 bits, wrap, add up to 4 events a cycle. A counter includes every
       event of a request whose response has been received.

Clocks and resets
=================

The clocks run as listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 24 24

   * - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
   * - ``pclk``
     - 10 ns, asynchronous
     - 10 ns

The resets have the minimum lengths below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 56

   * - Reset
     - Minimum low time
     - Release
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``coreN_req_ready`` and ``axi_rready`` rise within 8 ``clk`` edges after
       ``rst_n`` rises, at the same edge on every core port.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB side takes transfers as described in Handshake.

Either reset may be asserted at any time and released in any order. From the
cycle in which ``rst_n`` falls, ``coreN_req_ready``, ``coreN_rsp_valid``,
``axi_arvalid`` and ``axi_rready`` are low. From the cycle in which ``presetn``
falls, ``pready`` is low. This holds when the pin falls early enough in the
cycle: the integration notes (Resets) give the bound of each path from a
reset pin to these outputs, its routed delay, and the latest fall that the
outputs follow in the same cycle.

A core reset alone drops the requests in flight without a response, empties the
cache, clears the counters, sets CTRL to its reset value and reloads every
port's credits. The APB side is not touched. Because ``axi_arvalid`` can fall
before ``axi_arready``, and reads in flight are abandoned, the L2 port must be
reset with the block.

An APB reset alone ends the transfer in progress without ``pready``. The
transfer was then either not performed or performed once. Core traffic goes on,
and CTRL and the counters keep their values.

Test
====

Scan shift runs in the mode ``shift``, with ``scan_en`` and ``test_mode`` at 1.
In functional use both are 0. The chains are assigned
as shown below.

.. list-table::
   :header-rows: 1
   :widths: 22 54

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
   * - [4b+3:4b], b from 0 to 3
     - the 4 chains of bank b, its ``scan_in[3:0]`` and ``scan_out[3:0]``
   * - [19:16]
     - the top's ``clk`` chains
   * - [20]
     - the top's ``pclk`` chain

Synchronizer flops are on no chain. In the RTL the chains are not stitched and
``scan_out`` is 0. The netlist after scan insertion holds the chains.

Concurrent cases
================

The table below gives the outcome wherever requests can meet on one address or
resource. A line is the 64 bytes named by ``addr[35:2]``, and a set the 4
lines of one bank with equal ``addr[9:2]``. Where the outcome says that the
order is free, the testbench accepts any order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - misses to one absent line from several cores
     - The first miss to reach the lookup allocates an entry and reads L2 once.
       Later misses that reach the lookup while the entry is open merge into
       it, one per core and chunk. The fill answers every merged request, and
       every target core takes its first chunk in the same cycle. A request
       that reaches the lookup after the fill has written the tag hits.
   * - misses from one core to the four chunks of a line, under four tags
     - One entry takes all four (``MISS_COUNT`` + 1, ``MERGE_COUNT`` + 3). The
       core receives the chunks in four consecutive cycles in rising chunk
       order.
   * - a miss to a chunk on which the same core already waits, under another
       tag
     - The later request is replayed (``REPLAY_COUNT`` + 1 each time) until an
       entry retires. It then hits if the line was installed, or allocates and
       reads L2 again if not. Both requests are answered.
   * - a fill and hits of its set or line
     - A request that reads the tags before the fill writes them sees the set
       as it was, and a hit on the way being replaced still returns the old
       line's data. A request that reads them after sees the new line. Every
       response carries the data of its own address. Pins set by hits in the
       same cycle are honoured by the victim choice.
   * - a second fill to one set in the next cycle
     - The second fill sees the way and the pins taken by the first, and any
       pins set by hits in that cycle. It evicts neither the first fill's line
       nor a pinned line. With no way left, it is delivered and not installed.
   * - an invalidate while misses are open
     - Every entry open at the invalidate is closed. It takes no more merges,
       installs nothing (``NOALLOC_COUNT`` + 1 at its fill) and answers its
       own targets with the data that L2 returns. A later miss to the line
       allocates a new entry and reads L2 again.
   * - an invalidate while hits are in flight
     - Requests accepted before the ``INVALIDATE`` write completes may return
       data from before it. Every request accepted after its ``pready``
       misses.
   * - cache disable during traffic
     - Requests accepted before the ``CTRL`` write completes may hit. Every
       request accepted after its ``pready`` misses and is answered from L2.
       Entries open at the change install nothing. Lines already valid stay
       valid.
   * - cache enable during traffic
     - Requests accepted after the ``pready`` of the write hit the lines that
       stayed valid. Entries allocated while disabled install nothing, so a
       line is never held in two ways.
   * - port disable during traffic
     - ``coreN_req_ready`` is low before the write's ``pready``. Requests
       accepted before are answered.
   * - ``draw_done[s]`` and a hit or fill of slot s
     - As stated in Draw slots. A pin set in the cycle of the clear wins over
       it.
   * - a full miss-status table
     - A miss that finds no open entry for its line and no free entry is
       replayed until an entry retires. With the replay queue full the bank
       takes no new requests, and ports whose oldest request targets it see
       ``coreN_req_ready`` low once their skid buffers fill. Fills go on, and
       every accepted request is answered once.
   * - all ways of a set pinned
     - The fill is delivered and not installed (``NOALLOC_COUNT`` + 1). Later
       requests to the line read L2 again until a ``draw_done`` frees a way.
   * - an L2 error
     - As stated in Errors.
   * - interleaved or reordered read data
     - Accepted. Each line is assembled by its ID. The order in which lines
       reach the cores is free.
   * - a port without credits
     - ``coreN_req_ready`` is low and no response is lost. Ready returns as
       stated in Credits.
   * - bank responses and fill delivery for one port
     - Fill delivery wins the port, and bank responses share it in round
       robin. A bank response loses its port to fill delivery at most
       ``STARVE_LIMIT`` + 3 (7) cycles in a row. The order is free.
   * - core reset alone in mid-traffic
     - As stated in Clocks and resets. An APB transfer in progress completes
       once after the reset, as stated in Handshake.
   * - APB reset alone in mid-traffic
     - As stated in Clocks and resets.
   * - both resets together
     - Both domains are cleared as for each reset alone, with no transfer
       performed after the resets end. Either reset may end first.
   * - ``COUNTER_CLEAR`` in a cycle with events
     - The clear wins.
