==========================
Shadbush-VOQ Specification
==========================

Shadbush-VOQ is the switching core of the satellite payload router ASIC. It sits between the
eight link-layer blocks to the north and the eight egress reassembly blocks to the south. Each
input segments AXI4-Stream packets into 64-byte cells and keeps them in eight virtual output
queues held in two SRAM macros. An exhaustive dual round-robin scheduler connects inputs to
outputs through an 8x8 crossbar of 72-bit words, and each output sends cells to its neighbour
against credits. The block is one flat level, ``shadbush_voq``, in IHP SG13G2 at 140 MHz, with
16 macros of type RM_IHPSG13_1P_256x64_c2_bm_bist and 62,876 standard cells as synthesized
(the requirements estimated about 32,000).

The ports and registers, and every outcome seen at them, are specified in *Shadbush-VOQ
Interface*.

Cells and throughput
====================

A cell is eight 64-bit words. Word 0 carries the header in bits 31:0 and payload bytes 0 to 3
in bits 63:32. Words 1 to 7 carry payload bytes 4 to 59, byte 4 in bits 7:0 of word 1 and
byte 11 in bits 63:56. A cell therefore holds up to 60 payload bytes.

.. list-table:: Cell header (word 0, bits 31:0)
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 5:0
     - payload bytes in this cell, 1 to 60, and 0 only in a final cell
   * - 6
     - last cell of its packet
   * - 9:7
     - source input
   * - 12:10
     - destination output
   * - 31:13
     - zero

Beat *b* of a cell (0 to 14) carries payload bytes 4\ *b* to 4\ *b* + 3, with ``tdata[7:0]`` as
the first. Beat 0 fills bits 63:32 of word 0, beat 2\ *k* - 1 fills bits 31:0 of word *k* and
beat 2\ *k* fills bits 63:32 of word *k*. A cell closes after its fifteenth beat or at a TLAST
beat. The byte count of each beat, the zero-length final cell and the handling of disabled
ports and outputs are given in *Shadbush-VOQ Interface*, section Ingress.

.. list-table:: Rates
   :header-rows: 1
   :widths: 30 70

   * - point
     - rate
   * - ingress port
     - one 32-bit beat per cycle, so one 60-byte cell per 15 cycles
   * - cell starts at one input
     - one per 9 cycles on average, with a burst of two at most (token bucket)
   * - output
     - one 64-bit word per cycle, so one cell per 8 cycles

An output therefore moves cells at twice the line rate of an ingress port.

Token bucket
------------

Each input holds a token level *L* from 0 to 18, which is 18 after a core reset and after a
memory test. At every ``clk`` edge *L* becomes min(*L* + 1, 18) - 9\ *s*, where *s* is 1 when
a kept cell starts at that edge. A cell may start only at an edge where *L* is at least 9 before
the update. In any window of *t* cycles at most 2 + *t*/9 cells start.

Kept cells also start at least three edges apart. After a kept cell starts at edge *E*, no cell
can start at *E* + 1 or *E* + 2, because the free list does not show the slot taken for it until
then. From a full bucket, cells therefore start at *E*, *E* + 3 and *E* + 10, and then every 9
cycles.

A full-rate stream of 60-byte cells starts a cell every 15 cycles and is never held. A stream of
64-byte packets (a 60-byte and a 4-byte cell each) runs 16 of every 18 cycles. The bucket keeps
the arrival rate of every queue (one cell per 9 cycles) below its service rate (one cell per 8
cycles), which exhaustive service needs in order to end.

Peak workload
-------------

All eight inputs send 60-byte single-cell packets back to back with random payload, and the
*r*-th packet of input *i* goes to output (*i* + *r*) mod 8. Every output receives one cell per
15 cycles and moves a word in 8 of every 15 cycles, and every macro reads and writes. This is
also the testbench's sustained run (``+test=workload``) and the activity for power.

Throughput is the payload delivered on all outputs in a steady window of *N* cycles, divided by
the offered line rate of 32 *N* bytes, in percent. The requirement is at least 95%. The
reference model delivers 100.0% over a 2,400-cycle window, both with all inputs in phase and
with random start phases, with every cell at the uncontended latency when in phase.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - instances
     - function
   * - ``ingress_port``
     - 8
     - AXI4-Stream slave with registered TREADY, token bucket, packet admission and drop,
       beat-to-word packing, header build, cell write requests
   * - ``cell_buffer``
     - 8
     - two ``sram_256x64`` wrappers (even words in bank 0, odd words in bank 1), four-word write
       buffer, bank arbitration, read data capture
   * - ``queue_manager``
     - 8
     - flop-based linked lists: free list, next pointers, and head, tail and cell count of
       eight queues
   * - ``read_port``
     - 8
     - reads the granted cell word by word, masks unused bytes, builds the sideband and drives
       the input's crossbar bus register
   * - ``scheduler``
     - 1
     - exhaustive dual round-robin matching, egress credit counters, both starvation guards
   * - ``egress_port``
     - 8
     - 8:1 word select, output register, credit return register
   * - ``csr``
     - 1
     - AXI4-Lite slave and register file on ``lite_clk``
   * - ``mbist_ctrl``
     - 1
     - march test sequencer at the west end, BIST start check and status
   * - ``mbist_engine``
     - 8
     - drives the BIST ports of one input's two macros and compares their read data
   * - wrappers
     -
     - ``sram_256x64``, ``clock_gate`` (sg13g2_slgcp_1), ``reset_sync``, ``sync_2ff``

The size parameter is ``CELLS_PER_INPUT`` (written *C* below), 64 by plan and legal from 40 to
64. Throughput and latency do not depend on it. The bounds that do are given as formulas in *C*.
The RTL sets it to 40, the legal size nearest the estimated 32,000 cells: at 64 the design
synthesized to 71,464 cells and at 40 to 62,370 (buffers aside), the difference being the queue
managers' next pointers.

Queueing and buffer access
==========================

Admission
---------

An input keeps a packet when its bit of PORT_ENABLE is set and the bit of OUTPUT_DISABLE for the
packet's ``tdest`` is clear, both sampled at the first beat. Any other packet is discarded whole
and counted in the input's DROP_COUNT. The inputs read OUTPUT_DISABLE through a copy in the
``clk`` domain, which takes the register at every ``clk`` edge, a core reset included (it has no
reset), so a write of OUTPUT_DISABLE
reaches the inputs one ``clk`` edge after a write of PORT_ENABLE would. A path from the register
file to the far input within one edge does not fit the period. The timing is given in
*Shadbush-VOQ Interface*, section Requests that meet.

OUTPUT_DISABLE is there for an egress neighbour that fails or stalls. Such a neighbour stops
returning credits, and the cells for its output then collect in every input's queue for that
output. The *C* slots of an input are shared by its eight queues, so each input that sends to
that output runs out of slots and stops all its traffic. Firmware sets the output's bit so that
no new packet is kept for it.

The bit stops admission only, and nothing is flushed. Cells already queued for the output, and
every cell of a packet whose first beat transferred before the bit took effect, stay queued and
leave on that output as credits allow. A stalled neighbour's cells therefore keep their slots
until it returns credits or the core is reset. The bit does not release a pair either. An input
that is matched to the stalled output when the output's credit counter runs out, with cells still
queued for it, stays matched, so its queues for other outputs are not served and its slots can
still run out. If the pair has had its 64 grants, the service-limit hold then stays up, so the
input takes no first beat, kept or dropped, until credits return or the core is reset. An input
with no free slot also holds TREADY low at every first beat, including one that would be dropped.

A failed neighbour is recovered only by a core reset together with its own reset, as the
integration notes require for every neighbour. A neighbour reset alone advertises its buffers
again on top of the credits that the counter still holds, which can overrun it. Its queued cells
stay until that reset, and firmware clears the output's bit after it.

Addressing
----------

Slot *s* (0 to *C* - 1) and word *w* (0 to 7) of a cell live in bank *w*\ [0] at SRAM address
{*s*\ [5:0], *w*\ [2:1]}, that is 4\ *s* + *w*/2. The 256 words of a bank hold 64 slots, so the
slot number is also the cell's address and no address table is needed at any legal *C*.

Writing a cell
--------------

A slot is taken from the free list in the cycle after the first beat of every kept cell
transfers. When the free list is empty TREADY is low at a cell's first beat, so an input applies
backpressure and never drops a cell for lack of buffer. Words 1 to 7 are pushed into the write
buffer as they fill, at most one every two cycles. Word 0 and the last word are pushed together
when the cell closes, once the length and the last flag are known. Words beyond the last are
never written.

The write buffer holds four words (slot, word and data). The read port has priority on both
banks. A waiting word is written to its bank in a cycle that the read leaves that bank free,
oldest first within a bank and one word per bank per cycle, so two words go in one cycle when no
read is active. A new word goes straight to its bank when no older word waits for that bank, and
a data word counts as older than the header word pushed with it.

TREADY is a register, set in each cycle for the beat at the next edge. It goes low when these
words add up to more than three:

- the words held in the write buffer,
- the words pushed into it in this cycle,
- the words that the beat in the input register will push,
- the words of the beat that transfers at the edge ending this cycle.

The count is taken a cycle ahead of the beat that it governs and still includes the words that
the buffer writes in this cycle, so the limit is three rather than two. With the token bucket,
at most three words wait, one fewer than the buffer holds, and an assertion checks that it never
overflows. The reference model finds at most one word waiting, both in the peak workload and in
bursts of one-beat packets during reads.

Of the beat at the pins, only ``tvalid`` and ``tlast`` enter the decision, and everything else
comes from registers. The decision at a first beat's transfer edge therefore reads PORT_ENABLE but
not OUTPUT_DISABLE, because ``tdest`` would add a path from the pins through the output's bit
that the period does not leave room for. A one-beat packet at an enabled port that is dropped
for its output is taken there for a kept one-beat cell, so TREADY is low at the next edge. Every
other beat of a packet dropped for its output meets the same TREADY as at a disabled port.

A cell is linked to the tail of its queue (its destination) in the cycle after its last words
enter the write buffer, which is edge 2 of the latency table. Word 0 and the last word are then
in the buffer, and the last of them is written by edge 3, when both fall in bank 0. This happens
for payloads of 13 to 20, 29 to 36 and 45 to 52 bytes. The first read of the cell addresses word
0 at edge 6 at the earliest, so every word is written at least three cycles before it is read.
An assertion checks that no read addresses a word still waiting in the write buffer.

Reading a cell
--------------

The scheduler registers a grant at edge *g*. The read port registers it at *g* + 1 and presents
the address of word 0 of the head cell of the granted queue, which the macro latches at
*g* + 2. The dequeue takes effect, and the queued count of OCCUPANCY falls, at *g* + 2. Words 1
to 7 follow on consecutive edges, so the banks alternate every cycle. Each bank's read data is
captured beside its macro one edge after its address, the read port selects the bank, and word
*w* stands in the input's crossbar bus register at *g* + 4 + *w* and in the output register at
*g* + 5 + *w*. The next grant of a continuing pair comes at *g* + 8, so its word 0 is addressed
right after word 7 and back-to-back cells leave with no idle cycle.

The read port sets every payload byte beyond the header's length to zero in all eight words,
keeping the header, before it computes the parity. Unwritten words therefore never leave the
block. The read port releases the slot in the cycle after it presents the address of word 7.

Queue manager
-------------

The free list is a FIFO over the slots, holding 0 to *C* - 1 in order after a core reset and
after a memory test. Slots not used since then are handed out by a counter, and released slots
are linked behind them, so the next pointers need no reset. Each of the eight queues has a head,
a tail and a cell count, and each slot has a next pointer, shared by the queues and the free
list. Four operations can meet in one cycle, and each works together with every other:

- allocate: the head of the free list is taken by a first beat.
- link: a closed cell is appended to the tail of its queue.
- dequeue: the read port takes the head of a granted queue.
- release: a read slot is appended to the free list.

A link and a dequeue on one queue that holds one cell leave the new cell as both head and tail,
with the count unchanged. A release and an allocation that takes the last free slot leave the
released slot as the only entry of the free list. A dequeue of an empty queue never happens, and
an assertion checks it. The queued-cell count of an input is the sum of its queue counts (linked
cells not yet dequeued), and its free count is the length of its free list. Once traffic has
drained the two add up to *C*.

The next pointers have one write port. A release that must extend a non-empty free list in a
cycle in which a link extends a non-empty queue is held in a holding register. A queue that
holds a cell at the start of the cycle counts as non-empty even when that cell is dequeued in
the cycle, and a free list whose last slot is allocated in the cycle counts as empty. Releases
of one input come at least 8 cycles apart, so one register is enough. A released slot joins the
free list at the edge that ends its release cycle, or, when it was held, one or two edges later
(two when links extend non-empty queues in two consecutive cycles). It can be allocated from
the cycle after that edge, never in the cycle of its release, and the free count of OCCUPANCY
includes it from the same edge.

Scheduler
=========

The scheduler sits in the south band at the middle of the block. It keeps a registered copy of
the 64 non-empty flags (flag *i*, *j* is set while queue *j* of input *i* holds a linked cell),
and for each output a partner input, a credit counter (0 to 15), the edge of its last grant and
a service count. Each input has a request pointer and each output a grant pointer, and each queue
has a wait counter. One round runs in every cycle and completes in that cycle, with these steps:

1. Continue decisions. A matched output whose last grant was 8 or more edges ago looks at its
   partner's flag. If the flag is clear the pair is released, and both become free in this same
   round. Otherwise, if the output holds a credit, the pair is granted again. Otherwise the pair
   stays matched and the decision is repeated in the next cycle.
2. Requests. A free input, including one released in step 1, requests the first output at or
   after its request pointer for which its flag is set, the output is free (including released
   in step 1) and the output's counter is above zero. An input with an urgent queue requests
   as the wait limit below says.
3. Grants. A free output grants the first requesting input at or after its grant pointer. The
   pair is matched, the output's counter loses one credit, its service count becomes 1, the
   input's request pointer moves to one past the output and the output's grant pointer to one
   past the input.

A grant is a one-cycle pulse to the input's read port with the output's number. Because the
decision for the next cell is taken 8 cycles after the grant of the current one, a pair that
continues keeps its output busy with no gap, and a released pair loses no slot.

Credits
-------

Every counter is zero after a core reset. Each egress neighbour advertises its free cell buffers
by credit pulses after its own reset, so a core reset alone can lose credits but never overrun a
neighbour. Each pulse is registered in the egress port and adds one in the next cycle. A grant
takes one. A return and a grant in the same cycle leave the counter unchanged. A return that
would take the counter beyond 15 is ignored and sets that output's sticky credit error flag.
The flag is cleared through the register file, and a new error in the cycle of a clear wins.
A memory test keeps the counters and the error flags.

Service limit
-------------

The service count of an output counts the cells granted to its current pair since the match,
saturating at 64. While it is 64 the scheduler raises ``hold`` for the partner input in either of
these cases:

- another input's flag for that output is set,
- the partner input has an urgent queue (see Wait limit) for another output.

``hold`` is a register set from the state before each round, so it rises one edge after the 64th
grant, or after the edge at which the second condition appears. A held input starts no new cell,
at any destination, while beats inside a started cell continue. TREADY is a register too and
follows the hold one edge later. The partner's queue then drains and the pair releases under the
exhaustive rule. The first case matters when an output's neighbour drains slower than the token
bucket fills a queue. The second matters when an input streams to a slow output that no other
input wants, since exhaustive service would otherwise keep that pair, and every other queue of
the input waiting, for as long as the stream lasts.

Wait limit
----------

The wait counter of queue *i*, *j* counts the cycles in which its flag copy is set and output
*j* holds at least one credit. It saturates at 256 and clears at the edge at which the flag copy
falls, so it is zero while the copy is clear. A queue whose counter has reached 256 is urgent.
In every round a free input with an urgent queue requests only the first urgent output at or
after its request pointer, and only while that output is free and holds credit. Otherwise it
requests nothing and waits. A matched queue counts as well, but its pair releases only once the
queue is empty, which has cleared the counter, so the count acts only on a queue that is not
matched. The guard matters when an input finds its output busy at every release because another
input's short matches keep taking it.

A memory test ends by releasing every pair and clearing the pointers, flag copies, and service
and wait counters, which a core reset also clears. The scheduler is idle when no pair is
matched.

Latency
=======

.. list-table:: Uncontended latency
   :header-rows: 1
   :widths: 10 90

   * - edge
     - event
   * - 0
     - last beat of the cell transfers into the input register
   * - 1
     - last word and word 0 complete
   * - 2
     - last word and word 0 written (word 0 at edge 3 when both fall in bank 0), cell linked
   * - 3
     - scheduler copy of the non-empty flag set
   * - 4
     - matching round, grant registered
   * - 5
     - grant registered at the read port, word 0 address presented
   * - 6
     - macro latches the word 0 address, queue head dequeued
   * - 7
     - read data captured beside the macro
   * - 8
     - crossbar bus register at the input
   * - 9
     - output register drives word 0 on ``out{j}_data``

The latency of a cell is the number of ``clk`` edges from the edge at which its last beat
transfers to the edge at which the output register starts to drive its word 0. A testbench that
samples both ports at rising edges sees word 0 one edge after it is driven, and so subtracts one
from the difference of the two sampling edges. Uncontended means that the output is idle and
holds credit, no other cell is queued for it, and the cell's input is not matched to another
output. The uncontended latency is 9 cycles for every payload length from 1 to 60 bytes,
against the bound of 11, which leaves two cycles. The reference model gives 9 for all 60 lengths.

A grant reaches the output five edges after it is registered. For back-to-back cells of one pair
the next grant is registered at the edge that drives word 3 of the current cell.

Starvation bounds
=================

Exhaustive service keeps a pair matched until its queue is empty. The bounds below show that
every queued cell still leaves in bounded time, and give the figure that the testbench asserts.
An output is at full rate when its neighbour advertises at least four buffers and returns each
credit within 8 cycles of receiving the cell's last word. No continue decision then finds an
empty counter, which the reference model confirms for the hotspot case.

Drain bound
-----------

Take a pair at the edge of a grant, with *n* cells of its queue started and not yet granted,
counting the one granted at that edge and one still being written. Grants follow every 8 cycles,
so the grants at edges 0, 8, ... , *t* - 8 number *t*/8. At most 2 + *t*/9 further cells start
in those *t* cycles. The decision at edge *t* therefore finds no flagged cell once
*t*/8 >= *n* + 2 + *t*/9, that is once *t* >= 72 (*n* + 2). A pair at a full-rate output releases
within

    *L*\ (*n*) = 72 (*n* + 2) cycles,

which is at most 72 (*C* + 2) = 4,752 cycles at *C* = 64. A hold only removes arrivals, so the
bound also holds under the service limit.

Service limit bound
-------------------

While another input waits for the output, or the partner input has an urgent queue for another
output, ``hold`` rises after the pair's 64th grant. At that point the partner input has at most
*C* - 1 started cells that are not yet granted, because the slot of the cell granted last is
still being read. No further cell starts, so at most *C* - 1 more grants follow, one per *T*
cycles, where *T* is 8 at full rate and the neighbour's drain period when it is slower. The pair
releases at the decision after the last of them, within

    *P* = *T* (64 + *C* - 1) cycles of its match,

which is 8 x 127 = 1,016 cycles at full rate and *C* = 64.

Worst wait of a queued cell
---------------------------

Take a cell of queue *k*, *j* while every output is at full rate. Its flag is set three edges
after its last beat. The worst case that the guards allow runs as follows:

1. The queue waits until its counter reaches the wait limit, at most 256 cycles.
2. Input *k* may be matched to another output. Queue *k*, *j* is now urgent, so that pair is held
   from its 64th grant on, or from the edge after the urgency when the 64th grant came earlier.
   It releases within *P* of its match in the first case and within 8\ *C* + 1 cycles of the
   urgency in the second, so within *P* of the end of step 1. This is less than *L*\ (*C*) at
   every legal *C*.
3. Input *k* may hold up to six other urgent queues, for the outputs between that one and *j* in
   its pointer order, which it serves first. Queue *k*, *j* is urgent during each of those
   matches, so each releases within *P*.
4. Before each of those matches, and before its match with *j*, the input waits for the output
   behind at most seven pairs of other inputs, which each release within *P* because *k* is
   waiting. The input recomputes its choice every round, so a queue that becomes urgent while it
   waits, and lies earlier in pointer order, takes the request over. Each of the six can do that
   once before it is served, so the input waits at most thirteen times, 7\ *P* each.
5. Once matched, the cell has at most *C* - 1 cells ahead of it in its own queue, 8 cycles each,
   and its first word leaves five edges after its grant.

.. list-table:: Terms of the starvation bound
   :header-rows: 1
   :widths: 50 25 25

   * - term
     - cycles
     - at *C* = 64
   * - last beat to flag copy
     - 3
     - 3
   * - wait limit
     - 256
     - 256
   * - input's current pair
     - 8 (*C* + 63)
     - 1,016
   * - six earlier urgent queues of the same input
     - 6 x 8 (*C* + 63)
     - 6,096
   * - thirteen waits for an output
     - 13 x 56 (*C* + 63)
     - 92,456
   * - cells ahead in its own queue
     - 8 (*C* - 1)
     - 504
   * - grant to first word
     - 5
     - 5

**No cell waits more than 792 C + 49,648 cycles from its last beat to its first word while every
output is at full rate. At CELLS_PER_INPUT = 64 this starvation bound is 100,336 cycles, and at
40 it is 81,328 cycles.** Waits are counted as the latency is, and the testbench asserts the bound
on every cell of a run in which every neighbour returns credits at full rate.

The bound is loose for ordinary traffic. Its largest term comes from step 4, the cascade of one
input's urgent queues, which needs every other input to line up at each of those outputs in
turn.

Slow outputs
------------

When the neighbour of output *j* drains one cell per *T* cycles (*T* > 8), the token bucket no
longer empties the queues of that output, and the service limit bounds the wait instead. A cell
for *j* whose input has no cell for another output waits at most
8 + 7 *T* (*C* + 63) + *T* (*C* - 1) cycles, which is 15,240 cycles for *T* = 16 and *C* = 64.
The testbench asserts this figure in the slow-egress run.

A stream to a slow output that no other input wants does not hold the other queues of its input.
Take a cell of input *i* for a full-rate output *k* while input *i* is matched to output *j*,
which drains one cell per *T* cycles, and input *i* has no other queue waiting. The cell's queue
is urgent at most 259 cycles after its last beat, and the pair of *i* and *j* is then held and
releases within *T* (*C* + 63) cycles, as in steps 1 and 2 above. Input *i* then waits for
output *k* behind at most seven pairs, 56 (*C* + 63) cycles, and the cell has at most *C* - 1
cells ahead of it. It waits at most 264 + (*T* + 56)(*C* + 63) + 8 (*C* - 1) cycles, which is
9,912 cycles for *T* = 16 and *C* = 64.

Cases run in the reference model
--------------------------------

In each case every neighbour not named has four buffers and returns a credit one cycle after a
cell's last word. The reference model returns each cell's credit at the later of one cycle after
the cell's last word and *T* cycles after its previous return. A time is the first ``clk`` edge
at which the packet's first beat is offered. The testbench has a run of the same name for each
case, which asserts the bound, except that slow_stream runs inside the slow_egress run once its
own traffic has drained.

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 13 13

   * - run
     - traffic
     - bound
     - model worst wait
     - model without the guard
   * - hotspot
     - Output 3's neighbour advertises its four buffers at cycle 800. Input 0 sends a 64-byte and
       then a 4-byte packet to output 3, back to back from cycle 0. Input *i* (1 to 7) sends a
       60-byte packet to output 3 every 700 cycles from cycle 100 *i*. Waits are counted from
       cycle 800 at the earliest.
     - 100,336
     - 1,095
     - 4,807 (no service limit)
   * - slow_egress
     - Output 3's neighbour has four buffers and drains one cell per 16 cycles. Inputs 0 and 1
       send 60-byte packets to output 3 back to back, from cycles 0 and 4.
     - 15,240
     - 2,091
     - input 1 served 4 cells in 14,000 cycles (no service limit)
   * - streams
     - Every neighbour has 15 buffers. Input 1 sends 4-byte packets to output 0 at cycles
       40 + 9 *k*. Input 0 sends a 4-byte packet to output 0 at cycle 43 and 4-byte packets to
       output 1 at cycles 44 + 9 *k*.
     - 100,336
     - 275
     - not served in 3,000 cycles (no wait limit)
   * - slow_stream
     - Output 3's neighbour has four buffers and drains one cell per 16 cycles. Input 0 sends
       60-byte packets to output 3 back to back from cycle 0, with one 60-byte packet to output
       5 after the 400th. No other input sends.
     - 9,912
     - 641, the cell for output 5
     - not served in 14,000 cycles (no hold for an urgent queue)

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 48

   * - clock
     - port
     - period
     - use
   * - core
     - ``clk``
     - 7.142 ns (140 MHz)
     - datapath, scheduler, memory test, macros
   * - lite
     - ``lite_clk``
     - 14.284 ns (70 MHz)
     - AXI4-Lite slave and register file
   * - shift
     - both
     - 50 ns (20 MHz)
     - scan shift, both clocks driven by the tester in phase

``lite_clk`` is divided outside the block from the source of ``clk`` and enters with its rising
edge aligned to every other rising edge of ``clk``. Paths between the two domains are timed as
synchronous paths, with no synchronizer, so a path launched on one clock is captured at the next
edge of the other, 7.142 ns later. The ``lite_clk`` tree is balanced to the insertion delay of
the core tree at the registers where the domains meet. The chip may leave up to 200 ps between
the rising edges at the two clock pins, with either clock first, at every corner. Every path
between the domains is therefore timed with that window added to the uncertainty (400 ps for
setup and 250 ps for hold), in every mode.

Resets
======

``rst_n`` resets the core domain and ``lite_rst_n`` the lite domain. Each passes through a
``reset_sync`` whose synchronizer (``sync_2ff``, two flops on the domain's clock) asserts and
releases the domain's reset on a clock edge. Assertion is synchronous too, because each domain
samples the other's registers as synchronous paths, and a reset that cleared one side between
edges would land inside the other's setup window. Inside the lite domain the synchronizer's
output clears every control flop asynchronously. Wide data registers hold no reset and are
qualified by reset valid bits.

The core's ``reset_sync`` has a third flop, the hold stage, after the synchronizer. The
synchronizer's output is the synchronous clear of the core's port registers, the egress output
registers (``out{j}_valid`` and its sideband) and the TREADY registers, and it closes the clock
gate of each egress data register. The hold stage clears every other control flop of the core
asynchronously, one edge later. The ports then fall and rise only just after a clock edge, on paths that the timing
checks see, and the logic behind a port enters reset only after the port has closed. An
asynchronous clear of a port register would reach the pins at the tree's delay, across the die
from the synchronizer, inside the neighbours' setup window.

For a reset pin that changes between clock edges, let *A* be the first edge of the domain's clock
that samples it low and *B* the first that samples it high again. The synchronizer's output is
low from just after edge *A* + 1 to just after edge *B* + 1. The lite domain is in reset for that
time, so its flops sample their reset at edges *A* + 2 to *B* + 1. In the core domain the port
registers take their clear at edges *A* + 2 to *B* + 1, and the rest of the core is in reset from
just after edge *A* + 2 to just after edge *B* + 2, so its flops sample their reset at edges
*A* + 3 to *B* + 2. A pin that changes within a flop's setup window moves *A* or *B* by at most
one edge. The port-level timing of each reset is given in *Shadbush-VOQ Interface*, section
Resets.

Core reset alone
----------------

A core reset clears every queue, the cell state of every input, the token buckets (to full), the
scheduler with its credit counters (to zero) and credit error flags, the drop counters and the
memory test status. It lowers every TREADY and ``out{j}_valid``. Cells in flight are lost, and a
cell being sent is cut short. The register file keeps PORT_ENABLE and OUTPUT_DISABLE. While the
core is in reset, an AXI4-Lite access to a core-side register completes with SLVERR and has no
effect, and CONFIG, PORT_ENABLE and OUTPUT_DISABLE answer as usual. The register file takes the
core's reset (the hold stage's output) directly at each ``lite_clk`` edge, with no further
register, so a pending core-side access or memory test start is answered with SLVERR at the
first ``lite_clk`` edge inside the reset, and its request to the core is withdrawn before the
core leaves reset.

Lite reset alone
----------------

A lite reset returns the register file to its reset values, with every port disabled and no
output disabled, and holds every AXI4-Lite ready and valid low. An access whose valids the
master drops as it enters its own reset does not transfer, so the slave abandons it with no
effect, even where its ready was already high. The reset does not touch a cell in
flight, because PORT_ENABLE and OUTPUT_DISABLE are sampled only at the first beat of a packet. A
packet that started before the reset keeps the outcome of its first beat, delivered whole when it
was kept and discarded whole when it was dropped, and packets that start after it are dropped
until a port is enabled again. Firmware then writes OUTPUT_DISABLE before PORT_ENABLE, or
packets for an output that was disabled are queued again. A memory test that is running goes on, and its status
stays readable in the core domain.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum length
     - what it must clear
   * - ``rst_n``
     - 4 ``clk`` cycles
     - core control flops and port registers (one cycle each), both synchronizer stages (two
       edges; the hold stage delays the reset but does not shorten it), and at least one
       ``lite_clk`` edge inside the reset (two ``clk`` cycles at the worse phase) for the
       register file to refuse pending core-side accesses and withdraw a memory test start
   * - ``lite_rst_n``
     - 4 ``lite_clk`` cycles (8 ``clk`` cycles)
     - register file control flops (one cycle), both synchronizer stages (two edges), and at
       least one ``clk`` edge that sees the memory test request and the credit error clear low,
       so that the core drops a held start answer and rearms the clear

A 4-cycle pulse is sampled low at three edges or more, even when both of its edges fall inside
the first stage's setup window. From any start state the synchronizer output is low two edges
after the first of them, so the domain is held in reset for at least three cycles. Three
``clk`` cycles cover the core's needs with one cycle to spare, and three ``lite_clk`` cycles
cover six ``clk`` edges, where the core needs one. Both resets may be asserted in either order,
at any phase of ``clk`` against ``lite_clk``, alone or together. The lengths assume the clock
running, and ``test_mode`` low.

The credit input registers hold no reset. The scheduler reads them at edges up to *B* + 2
while it is in reset, so a pulse sampled before edge *B* + 2 is lost, and one sampled at *B* + 2
reaches the counters at *B* + 3, after the core has left reset. *B* is the first or second edge after ``rst_n`` rises, so a pulse sampled at the fourth rising edge
of ``clk`` after ``rst_n`` rises always counts. *Shadbush-VOQ Integration Notes*, section Resets,
gives the rule for the neighbours.

Modes
=====

Sign-off covers three modes:

- ``func``: normal operation on ``clk`` and ``lite_clk``.
- ``shift``: scan shift at 20 MHz, ``scan_en`` high, both clocks from the tester in phase.
- ``bist``: the memory test, in which the BIST engines drive the macros' A_BIST ports at the
  core clock.

Memory test
-----------

A write of 1 to bit 0 of BIST_CONTROL requests a start. The register file raises a request to
``mbist_ctrl``, which answers at one ``clk`` edge. It accepts only while the block is idle:
every input disabled in PORT_ENABLE and at a packet boundary, whatever OUTPUT_DISABLE holds,
every queue empty, no pair matched, and the write buffers, read ports and outputs empty, with no
test already running. Otherwise the write completes with SLVERR and no effect, so a test can
never overwrite queued cells or a read in flight.

The read ports are not asked. Counted from the cycle in which the scheduler grants a cell, its
pair stays matched in cycles 1 to 7, the read port is busy in cycles 1 to 11, and the output
register holds a word in cycles 5 to 12 (as the bench shows for an uncontended cell), so a read
port is never busy while the rest of the block is idle. Their flags would
otherwise cross the block from every slot to the sequencer at the west end, up to 4.2 mm, in one
cycle. An assertion at the top checks at every edge that no read port is busy while the block
reads idle.

The test is a march C- over every word of all 16 macros in parallel, with all-zero and all-one
words: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). That is 2,560
operations at one per cycle. The test is busy for 2,577 ``clk`` cycles from the edge that
accepts it, in these phases:

.. list-table:: Memory test phases
   :header-rows: 1
   :widths: 15 12 73

   * - phase
     - cycles
     - action
   * - settle
     - 4
     - TREADY falls and the functional ports of the macros stay idle
   * - guard
     - 2
     - A_BIST_EN high, A_BIST_MEN low
   * - march
     - 2,560
     - one read or write of every macro per cycle
   * - guard
     - 2
     - A_BIST_MEN low, A_BIST_EN still high
   * - drain
     - 8
     - the read data of the last operations is compared
   * - finish
     - 1
     - status set and reinitialization pulse

The BIST signals pass two registers on their way to the macros, so each change reaches the pins
two cycles after its phase begins. A_BIST_MEN is then low for two cycles either side of each
change of A_BIST_EN, and A_MEN is low from the accepting edge to the end, at least six cycles
either side, where the macro requires one. Every TREADY is low while the test runs. At its end
the queue managers, the ingress cell state (slot, beat counters, token bucket to full) and the
scheduler's pairs, pointers, flags and guard counters are reinitialized together, while the
credit counters and credit error flags are kept. A packet that was being dropped at a disabled
input when the test started stays in drop mode. The busy, done, pass and failing-macro bits are
kept in the core domain, cleared by a core reset, and kept until the next start.

The sequencer stands at the west end, up to 4.2 mm from a slot, so each input's cell buffer
blocks its functional bank accesses by a copy of the busy flag registered beside its macros, one
cycle after the sequencer's. The block is idle at the accepting edge and takes no traffic until
after the reinitialization, so no access can fall in the cycle between the two. An assertion in
the cell buffer checks that no read, write or waiting word is present while they differ.

A core reset during the test stops it at once. The macro contents are then undefined, which is
harmless because the reset also empties every queue.

Test access
===========

Full scan uses 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``), each within one clock domain.
The flops of the ``lite_clk`` domain form one chain, and the core flops are balanced over the
other fifteen. The chains are stitched in the flow, and the RTL ties ``scan_out`` low.

``scan_en`` high selects the scan input of every scan flop and enables every clock gate through
its test pin. In revision 1 the read data registers of bits 7:0 also select their scan input
when a read of OUTPUT_DISABLE is accepted, and each one's scan input is its OUTPUT_DISABLE bit,
which stands just ahead of it in the ``lite_clk`` chain; that is how the metal-only change
returns the register's value. ``test_mode`` high bypasses both reset synchronizers and the core's
hold stage, so ``rst_n`` and ``lite_rst_n`` drive their domains directly and the tester controls
every reset; ``rst_n`` then clears the core's port registers at a ``clk`` edge, as their clear is
synchronous, and the rest of the core at once. The macros are
tested by the memory test, not by scan.

Floorplan
=========

Outline
-------

The core area *A* is (synthesized cell area + 16 x 93,180 um\ :sup:`2`) / 0.48. The 48%
utilization is low on purpose, because the crossbar is wire-bound. The core is about 4:1 with
the long edges east-west. The die adds 10.08 um (21 sites) east and west and 11.34 um (three
rows) north and south for the pins. The outline was derived from the area of the synthesized
netlist at RTL freeze:

    core height = 7.56 x round(sqrt(*A* / 4) / 7.56)

    die width *W* = 0.48 x round((*A* / core height + 2 x 10.08) / 0.48)

The core height is a whole number of row pairs (7.56 um), so that both core edges end on a VSS
rail. The die width is a whole number of sites (0.48 um), so that the supply taps at
(*k* + 0.5) *W* / 12 fall on the 0.01 um grid. The core width is *W* less the two margins.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value at the planned cell area
   * - cell area
     - 0.8 mm\ :sup:`2`
   * - macro area
     - 16 x 0.09318 = 1.491 mm\ :sup:`2`
   * - core area *A*
     - 2.291 / 0.48 = 4.773 mm\ :sup:`2`
   * - core height
     - 1,088.64 um (144 row pairs)
   * - core width
     - 4,383.84 um
   * - die, *W* by *H*
     - 4,404.00 um by 1,111.32 um

These figures follow from the planned cell area, and so does every figure below that depends on
the outline. The outline is fixed at RTL freeze, and the floorplan stage holds it for every later
netlist and prints the utilization that the netlist gives.
At *C* = 40 the synthesized cell area is 1.008 mm\ :sup:`2`, which gives a core of 4,560.96 um
by 1,141.56 um, a die of 4,581.12 um by 1,164.24 um, a slot pitch of 557.76 um, a west control
region of 98.88 um, a logic column of 317.32 um and a south band of 357.08 um. The netlist with
the BIST flag copied in each cell buffer (see Memory test) synthesizes to 62,876 cells and 1.013
mm\ :sup:`2`, 48.1% of the fixed core with the macros.

Slots
-----

Each macro is 784.48 um by 118.78 um, with all its pins on one long edge on Metal2, and it blocks
Metal1 to Metal4. No signal can cross a macro north-south, so the macros stand rotated in upright
columns against the north edge. Each input owns one slot::

    west control | [bank 0 | logic column | bank 1] x 8 slots
                 | south band under every slot: crossbar, egress ports, scheduler

The west control region holds the register file, the BIST sequencer, the reset synchronizers and
the clock entry, about 40,000 um\ :sup:`2` of cells. It is given at least 96 um, which keeps it
under half full over the full height. The eight slots take whole sites of what remains at the
east end of the core, so the slot pitch is 0.48 x floor((4,383.84 - 96) / 8 / 0.48) = 535.68 um,
and the west control region takes the remaining 98.40 um. Bank 0 stands 1.44 um inside the
slot's west boundary in R90, with its pins facing east, and bank 1 1.44 um inside its east
boundary in MXR90, with its pins facing west. Both face the logic column, and data bit *k* of
both banks is at the same height. Neighbouring slots put their macros back to back, at least
2.88 um apart to clear the macros' own n-well. The macro's pins are 0.26 um squares on its pin
edge, so each column is then moved by less than a track towards its logic column until the pin
centres lie on the Metal2 tracks (0.48 um pitch from the die's edge). At the frozen outline that
is 0.39 um for both banks, which leaves 3.66 um between the slots' macros and a logic column of
316.54 um. The router writes diagonal access wires to pins off its tracks and cannot read them
back in an ECO. The pins' centres stay off the Metal3 tracks, because their pitch along the
macro edge (0.51 to 0.865 um) fits no track pitch. At the planned outline the logic column
between the two macros is 535.68 - 2 x 118.78 - 3.66 = 294.46 um wide and holds the ingress port, queue manager, write
buffer, read port and BIST engine of its input. At the planned cell area it is well under half
full. Each macro keeps cells 10.08 um away from its pin edge, for pin access, and 5.04 um away
from its south end.

The macro columns stand against the north edge of the core, so the south band is
1,088.64 - 784.48 = 304.16 um high. Read data leaves the macro 5.3 ns after its clock at the slow
corner, so each capture register is placed beside its A_DOUT pin, with at most the bank select
between the two.

South band
----------

The band carries the eight crossbar buses east-west on Metal3 and Metal5, the egress port of
each output under its slot, and the scheduler at the middle, under the boundary of slots 3 and
4. Each bus is 64 data bits, 7 sideband bits and an 8-bit one-hot destination, 79 wires, so the
eight need 632 tracks. At 0.42 um pitch the band offers 724 tracks on each of Metal3 and Metal5,
1,448 in all, and the crossbar takes 44% of them. The eight Metal5 straps that cross the band
(see Power grid) take about 60 of its Metal5 tracks. A bus runs from its input's slot to every
output, up to 4.4 mm. At the frozen outline the band offers about 850 tracks on each of Metal3
and Metal5, and the straps take about 80 of the Metal5 tracks.

Floorplan budget
----------------

The budget gives every unit a region of the floorplan and sets the cell area of each region
against its capacity, and the east-west nets across each slot boundary against the tracks that
cross it. The regions are the logic column of each slot (between the keep-outs of its two
macros), the band under each slot and the west control region. A region's capacity is its row
area at the placer's target density of 0.6. Cell areas are counted as the placer counts them,
with one site of padding on each side of every cell.

The units are given their regions as follows:

- An input's units (``g_input[i]``) belong to the logic column of slot *i*, and what the column
  cannot hold belongs to the band under the same slot.
- The egress port of output *j*, with its crossbar select, belongs to the band under slot *j*.
- The scheduler is spread evenly over the band under slots 2 to 5, centred on the boundary of
  slots 3 and 4.
- Cells that drive more than one input, such as broadcast buffers, are shared evenly by the
  band under every slot.
- The register file, the BIST sequencer and the reset synchronizers belong to the control
  region.

A flip-flop or macro belongs to the unit in its name. Any other cell belongs to the unit of the
cells that it drives, and to the band when they belong to several inputs, so the crossbar's
gates go with the egress port that they feed.

The tracks of a cut are the east-west tracks at 0.42 um pitch that cross the slot boundary,
less those under the grid's Metal5 straps and less the global router's reserve (0.2 of Metal3,
0.05 of Metal5). In the band Metal3 and Metal5 both run east-west. Over a macro pair only Metal5
does, because the macros block Metal1 to Metal4. A net crosses a cut when it has pins on both
sides of it, and it is counted against the macro pair when all its pins lie north of the band.

The tables below were generated by ``scripts/floorplan_budget.py`` from the placed database of
the second full pass (flow of commit bf0753e), which was placed before the budget was set. The
areas include the buffers that placement added. The first table gives each input's cells
against its logic column, the second the band under each slot, and the third the control
region.

.. list-table::
   :header-rows: 1
   :widths: 6 13 13 13 14 16 12

   * - slot
     - input cells (um2)
     - column capacity (um2)
     - left for the band (um2)
     - placed in the column (um2)
     - placed in the band under the slot (um2)
     - cells outside the slot
   * - 0
     - 167,065
     - 139,938
     - 27,126
     - 90,433
     - 47,287
     - 1,321
   * - 1
     - 168,180
     - 139,938
     - 28,242
     - 62,067
     - 50,088
     - 2,955
   * - 2
     - 170,430
     - 139,938
     - 30,492
     - 83,649
     - 6,615
     - 4,191
   * - 3
     - 169,512
     - 139,938
     - 29,574
     - 85,239
     - 15,646
     - 3,531
   * - 4
     - 167,603
     - 139,938
     - 27,665
     - 85,066
     - 27,739
     - 2,887
   * - 5
     - 169,810
     - 139,938
     - 29,872
     - 80,590
     - 16,438
     - 3,777
   * - 6
     - 168,142
     - 139,938
     - 28,204
     - 111,145
     - 3,019
     - 2,744
   * - 7
     - 169,516
     - 139,938
     - 29,578
     - 78,975
     - 61,334
     - 1,405

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 12 12 12 12 12

   * - slot
     - egress port (um2)
     - input left over (um2)
     - cells driving several inputs (um2)
     - scheduler share (um2)
     - total (um2)
     - capacity (um2)
     - placed there (um2)
   * - 0
     - 16,215
     - 27,126
     - 990
     - 0
     - 44,332
     - 118,318
     - 91,789
   * - 1
     - 15,257
     - 28,242
     - 990
     - 0
     - 44,490
     - 118,318
     - 115,211
   * - 2
     - 14,381
     - 30,492
     - 990
     - 38,800
     - 84,663
     - 118,318
     - 110,316
   * - 3
     - 17,995
     - 29,574
     - 990
     - 38,800
     - 87,359
     - 118,318
     - 112,101
   * - 4
     - 14,842
     - 27,665
     - 990
     - 38,800
     - 82,297
     - 118,318
     - 112,627
   * - 5
     - 14,417
     - 29,872
     - 990
     - 38,800
     - 84,079
     - 118,318
     - 106,494
   * - 6
     - 14,987
     - 28,204
     - 990
     - 0
     - 44,181
     - 118,318
     - 86,273
   * - 7
     - 16,830
     - 29,578
     - 990
     - 0
     - 47,398
     - 118,318
     - 67,632

.. list-table::
   :header-rows: 1
   :widths: 18 34 16 16 16

   * - region
     - units
     - cell area (um2)
     - capacity (um2)
     - placed there (um2)
   * - control column
     - register file, BIST sequencer, reset synchronizers
     - 24,899
     - 63,631
     - 22,611

Seven cells (83 um\ :sup:`2`) drive no unit's cells and are left out.

Every input needs 27,000 to 31,000 um\ :sup:`2` of the band under its own slot. With the egress
port and the scheduler's share the band under slots 2 to 5 then holds about 85,000 um\ :sup:`2`
of its 118,318 um\ :sup:`2`, and the band under each outer slot about 45,000 um\ :sup:`2`. The
scheduler alone (155,200 um\ :sup:`2`) would not fit the band under slots 3 and 4 together with
their inputs' share, which is why it is spread over four slots.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 18 18 18

   * - cut
     - x (um)
     - nets across the band
     - band tracks (Metal3, Metal5)
     - nets between logic columns
     - Metal5 tracks over the macros
   * - control, slot 0
     - 108.96
     - 209
     - 1,412
     - 100
     - 1,211
   * - slot 0, slot 1
     - 666.72
     - 446
     - 1,412
     - 124
     - 1,211
   * - slot 1, slot 2
     - 1,224.48
     - 640
     - 1,412
     - 163
     - 1,211
   * - slot 2, slot 3
     - 1,782.24
     - 795
     - 1,412
     - 161
     - 1,211
   * - slot 3, slot 4
     - 2,340.00
     - 1,229
     - 1,412
     - 196
     - 1,211
   * - slot 4, slot 5
     - 2,897.76
     - 785
     - 1,412
     - 119
     - 1,211
   * - slot 5, slot 6
     - 3,455.52
     - 601
     - 1,412
     - 106
     - 1,211
   * - slot 6, slot 7
     - 4,013.28
     - 362
     - 1,412
     - 130
     - 1,211

The boundary of slots 3 and 4 is the busiest cut. There the band carries 1,229 nets against
1,412 tracks (87%), and the crossbar's 632 wires take half of them. A macro pair offers 1,211
Metal5 tracks to the 100 to 196 nets that run between logic columns. The global router gives
Metal5 that capacity over the macros only with the settings of the routing stage that take
TopMetal1 into its range at no capacity.

A placement meets the budget when every region's placed cell area stays within its capacity and
each input's cells stand in its own slot. The second full pass's placement does not meet it. It
puts 1,321 to 4,191 cells of each input outside its slot. The band under slots 1 to 5 holds
106,000 to 115,000 um\ :sup:`2` against budgets of 44,000 to 87,000 um\ :sup:`2`, while inputs 2
and 6 keep under 7,000 um\ :sup:`2` in the band under their own slot. Placement does not yet
hold the units to these regions. Fences per input kept each input within its slot but cost
about 3 ns of setup at global route (run record *Floorplan budget and input fences*).

The spare cells below count against every region. With the placer's padding they take about
2,590 um\ :sup:`2` of a slot's logic column (1.9% of its capacity), 2,220 um\ :sup:`2` of the
band under a slot (1.9%) and 1,475 um\ :sup:`2` of the control column (2.3%).

Spare cells
-----------

The placement stage adds spare cells for metal-only ECOs. They are set in groups after the scan
chains are stitched and before legalization, which moves the design's cells around them. Each
region of the floorplan budget is cut into the fewest equal rectangles whose half diagonal is at
most 95 um, and a group stands at the centre of each. Every point of a region then lies within
95 um of a group, which leaves 5 um of the 100 um allowed between a register and its nearest
spare of each kind for the spread of the cells within a group.

.. list-table::
   :header-rows: 1
   :widths: 34 26 16 24

   * - region
     - rows' extent (um)
     - groups
     - farthest point from a group (um)
   * - logic column of each slot
     - 295.68 by 786.24
     - 2 by 7
     - 92.8
   * - band under each slot
     - 557.76 by 355.32
     - 4 by 3
     - 91.5
   * - control column
     - 98.88 by 1,141.56
     - 1 by 8
     - 86.8

Every group holds each function that an ECO needs, so that no change has to reach past the
nearest group. The flip-flop stands in the row nearest the group's centre and the other cells in
the next row, each row centred on that point, so that every kind lies within about 10 um of it.
Only the buffer and inverter sizes rotate from group to group, over a cycle of three groups
(``sg13g2_buf_1`` with ``sg13g2_inv_1``, ``sg13g2_buf_2`` with ``sg13g2_inv_1``, and
``sg13g2_buf_4`` with ``sg13g2_inv_2``), which are the sizes that placement's repair and synthesis
use most.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - role
     - cell
     - connections of an unused spare
   * - flip-flop
     - ``sg13g2_sdfrbpq_1``
     - D, SCD, SCE, CLK and RESET_B tied low, Q open
   * - nand2
     - ``sg13g2_nand2_1``
     - A and B tied low, Y open
   * - mux2
     - ``sg13g2_mux2_1``
     - A0, A1 and S tied low, X open
   * - inverter
     - ``sg13g2_inv_1`` or ``sg13g2_inv_2``
     - A tied low, Y open
   * - buffer
     - ``sg13g2_buf_1``, ``sg13g2_buf_2`` or ``sg13g2_buf_4``
     - A tied low, X open
   * - delay cell
     - ``sg13g2_dlygate4sd3_1``
     - A tied low, X open
   * - antenna diode
     - ``sg13g2_antennanp``
     - A tied low
   * - tie-low cells
     - two ``sg13g2_tielo``
     - seven inputs each, under the fanout limit of 8
   * - tie-high cell
     - ``sg13g2_tiehi``
     - output open

The nand2 and the mux2 with the inverter make any function, and the delay cell is the one that
hold repair inserts. The tie-high cell serves an ECO that needs a constant 1, such as the reset
pin of a flip-flop without a reset.

The flip-flop is a scan flip-flop like every design register, so that a register made from it
joins a chain by metal alone (SCD to the previous Q, Q to the next SCD, SCE to the scan enable).
Its clock and reset are tied low, so an unused spare flip-flop holds in reset with no clock. It
stays off the chains, because the groups are set after the chains are stitched and stitching
takes only clocked scan flip-flops. The scan shift check and the floorplan check leave unused
spare flip-flops out of their count of flip-flops that must lie on a chain, and count every other
scan flip-flop, a used spare among them. The timer lists an unused spare flip-flop's clock pin as
unclocked, so the flow's constraint check counts apart the clock pins of ``spare_`` cells that a
tie cell holds, and fails on any other unclocked pin.

Each group is placed FIRM, so that no later stage moves it. Every spare but the flip-flops is
dont_touch, which keeps the repairs from removing or resizing it. The flip-flops are left free,
because the clock tree builder can stop at a dont_touch flip-flop. An ECO that uses a spare keeps
its name, clears its dont_touch and moves the pins that it needs from the tie nets to the
design's nets. A spare is used when an output drives a load, or for an antenna diode when its pin
is on a design net. It is unused when every input is on a tie-low cell of its own group and no
output drives a load.

The groups hold 2,160 cells and 32,137 um\ :sup:`2`. The 1,296 spares with a logic function
(flip-flops, nand2, mux2, inverters, buffers and delay cells) are 2.06% of the design's 63,018
logic cells on the placed database, counted without buffers, delay cells and tie cells.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - region
     - groups
     - cells
     - area (um2)
     - with padding (um2)
     - share of capacity
   * - logic column of each slot
     - 14
     - 140
     - 2,077 to 2,087
     - 2,585 to 2,595
     - 1.9%
   * - band under each slot
     - 12
     - 120
     - 1,785
     - 2,220
     - 1.9%
   * - control column
     - 8
     - 80
     - 1,185
     - 1,475
     - 2.3%

Four groups of the logic columns of slots 3, 5, 6 and 7 (``spare_column_3_3``,
``spare_column_5_3``, ``spare_column_6_2`` and ``spare_column_7_3``) stand in the dense Metal5
windows beside the supply taps, where the global router gives Metal5 no capacity, so an ECO net
from them has no Metal5 inside the window. The flip-flops of the groups above them reach 1.6 um
into the same windows. Moving them out would take a third column of sites in those logic columns.
Rows of sites on either side of a window would stand at least 137 um apart (129.6 um of window
and a group's two rows), and two sites a row allow 119 um between rows within the 95 um reach.

``scripts/spare_cells.sh`` checks a placed or final database. It tells used spares from unused
ones by their connections, lists the used ones, and judges count, mix and reach over the unused
ones. It fails on any of the following:

- the unused spares with a logic function are fewer than 1% of the design's logic cells
- a region has no unused spare of some kind, or a group lacks a kind, used or not
- a spare input has no driver, or a spare has inputs on design nets and drives nothing
- a spare is not placed or a supply pin is open, an unused spare other than a flip-flop is not
  dont_touch, or a tie-low cell drives more than 8 pins
- a register lies more than 100 um from every spare of some kind (flip-flop, nand2, mux2,
  inverter, buffer or delay cell)

Reach is measured in a straight line between cell centres. The limit bounds the length of the wires
that an ECO adds, and a route between two points is at most 1.41 times their straight distance, 141
um here, and the ECO times the routed net like any other. A limit of 100 um in Manhattan distance
would need twice the groups, about 4% of the logic cells. A register that lies more than 100 um
from every unused spare of a kind, but within 100 um of a used one, is reported and does not fail
the check, because every group holds one spare of each kind and an ECO that uses one takes the
reach of the registers around it. On the placed database the farthest register lies 92.0 um from a
spare flip-flop, 92.2 um from a nand2, 92.6 um from a mux2 and from an inverter, 92.8 um from a
buffer and 91.8 um from a delay cell.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - edge
     - pins
     - layer
     - placement
   * - north
     - 336
     - Metal4
     - ingress port *i* (42 pins) above the logic column of slot *i*, between the macros'
       keep-outs, ports in order west to east, about 6.5 um pitch
   * - south
     - 584
     - Metal4
     - egress port *j* (73 pins) under slot *j*, 10.08 um in from the slot's edges, ports in
       order west to east, about 7.1 um pitch
   * - west
     - 144
     - Metal3
     - ``clk`` at the middle, then packed at 3.36 um pitch: ``lite_clk``, the resets, the write
       channels, ``axil_araddr`` and ``axil_arvalid`` to the north, the rest of the read channel
       and the test pins to the south

Within a port the pins follow the port table of *Shadbush-VOQ Interface*, lowest bit westmost.
No pin is placed on the east edge.

Layers
------

Signals are routed on Metal2 to Metal5, and Metal1 holds only the cells' own wiring and the
followpins. The grid uses Metal1 followpins, Metal5 and TopMetal1. TopMetal2 belongs to the chip
and is not used in the block.

The global router copies a macro's obstructions of the layer under its top routing layer onto
the top layer, and halves a layer over such obstructions where the layer's first via upwards is
wider than its track pitch. With Metal5 as its top layer both rules took Metal5 away over the
macro columns, the only east-west way across a macro pair, and left 43 tracks across each pair
where 1,290 fit. The global router therefore holds TopMetal1 in its range with no capacity, and
its default vias are Via1 to Via4, which leaves Metal5 without one. In the grid's dense windows
beside the taps (see Power grid) each 1.38 um gap between straps holds one Metal5 track, and over
a macro, where Metal5 is the only layer, a route can't leave its gap, so the global router gives
Metal5 no capacity there. Detailed routing uses Metal2 to Metal5.

Clock tree
==========

``clk`` enters at the middle of the west edge. A scripted, balanced trunk runs east along the
block with one tap for each slot and one for the south band, and the tree builder grows the leaf
trees from those taps. The ``lite_clk`` tree serves the west control region and is balanced to
the core tree's insertion delay at the registers where the domains meet.

A clock gate (sg13g2_slgcp_1, the only size) cannot drive a wire across a leaf, so every tree
buffer that a gate drives is placed beside the gate and drives the wire to its sinks. The tree
builder's nets are split until each drives at most 8 sinks (the Liberty fanout limit), and a leaf
net's sinks lie within 200 um of half-perimeter, so that the clock slew stays under 150 ps.

The macro clock pins (A_CLK and A_BIST_CLK) sit at mid-height of each column on an early branch
taken from the slot's tap before the leaf buffers, so the macros receive the clock about 0.8 ns
before the slot's leaf flops at the slow corner. The macro wants A_DIN and A_BM held 1.05 ns and
A_ADDR 0.85 ns after its clock at the slow corner (0.41 ns and 0.34 ns at the fast corner), and a
flop on a balanced leaf holds them about 0.38 ns. With a balanced clock about 2,300 macro input
pins (functional and BIST ports of 16 macros) would need delay cells. The lead meets that hold
with none, and adds the same 0.8 ns to the read capture. It also takes 0.8 ns from the paths into
the macro, where A_WEN and A_MEN need about 0.5 ns of setup before the macro clock, which leaves
5.64 ns for those paths. The lead is built from buffer delay and shrinks at the fast corner
together with the hold it has to cover. The first clock-tree run reports hold and setup slack at
the macro pins at both corners and the number of hold cells there.

Port budgets count from the mean clock arrival at the port registers, so insertion delay cancels
and only the skew among those registers counts. The target is a skew under 150 ps over the port
registers at the slow corner.

Power grid
==========

Supply enters at six VDD and six VSS taps from the chip's TopMetal2 straps, evenly spaced along
the block's centerline at *x* = (*k* + 0.5) *W* / 12, *k* = 0 to 11, alternating VDD (*k* even)
and VSS (*k* odd), where *W* is the die width. At the planned outline the taps are 367.0 um apart
at *y* = *H* / 2 = 555.66 um. Each tap is a 20 um by 20 um TopMetal1 pad on a 20 um TopMetal1
strap of its net, and these twelve pads are the block's only supply pins.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 10 15 15

   * - *k*
     - net
     - *x* (um)
     - *k*
     - net
     - *x* (um)
   * - 0
     - VDD
     - 183.5
     - 6
     - VDD
     - 2,385.5
   * - 1
     - VSS
     - 550.5
     - 7
     - VSS
     - 2,752.5
   * - 2
     - VDD
     - 917.5
     - 8
     - VDD
     - 3,119.5
   * - 3
     - VSS
     - 1,284.5
     - 9
     - VSS
     - 3,486.5
   * - 4
     - VDD
     - 1,651.5
     - 10
     - VDD
     - 3,853.5
   * - 5
     - VSS
     - 2,018.5
     - 11
     - VSS
     - 4,220.5

The grid has 0.44 um Metal1 followpins, TopMetal1 straps running north-south and Metal5 straps
running east-west, which spread each tap's current along the block. TopMetal2 is not used.

- TopMetal1. A 20 um strap runs through every tap. Between them, 2.2 um straps stand in VDD and
  VSS pairs at a pitch of 29.36 um, 12.5 pairs to the tap spacing, so that the straps under the
  taps belong to the taps' own nets.
- Metal5. Every strap is 2.4 um wide and lies over the middle of a row, so that the stacked vias
  from the Metal1 rails to TopMetal1 pass beside it. For that reason the straps are no wider over
  the macro columns. Most of a tap's current enters the few straps beside its pad, so within
  60 um of the centreline a strap stands over every row (16 of each net), but only to 40.5 um
  either side of the tap, half the tap strap and one strap pitch (30.54 um at the frozen
  outline). That passes the first TopMetal1 strap of the tap's own net, which carries the
  current on north and south. Elsewhere in that strip, over the rest of the macro columns the
  pairs stand every 8 rows (30.24 um), and over the south band every 16 rows (60.48 um), which
  leaves Metal5 to the signals that cross the macro pairs and most of the band's tracks to the
  crossbar. Without the dense straps the Metal1 rail beside a tap strap would carry 103% of its
  limit at 1.25 times the workload's power (estimate in run record *Metal5 over the macro
  columns*).
- Macros. The rotated macros' Metal4 supply bars run east-west under the Metal5 straps, which
  take them through Via4 where a bar and a strap of one net overlap. The macro grid ends at
  Metal5, because a connection up to TopMetal1 would block Metal5 over the columns and cut every
  strap there.

Current spreads evenly along the block, so each tap carries the current of the stretch of width
nearer to it than to any other tap of its net. The end taps VDD at *k* = 10 and VSS at *k* = 1
serve 917.5 um, the inner taps 734.0 um and the other end taps 550.5 um.

.. list-table:: Grid budget at the slow corner (1.08 V)
   :header-rows: 1
   :widths: 40 30 30

   * - quantity
     - workload power
     - 1.25 x workload power
   * - block power (estimate)
     - 130 mW
     - 162.5 mW
   * - rail current
     - 120.4 mA
     - 150.5 mA
   * - tap current, inner to busiest
     - 20.1 to 25.1 mA
     - 25.1 to 31.3 mA
   * - static drop per rail, limit
     - 1.6% (17.3 mV)
     - 2%
   * - current density, limit
     - 56% of the LEF DC limit
     - 70% of the LEF DC limit

The drop and density limits apply to every strap and via. The technology LEF allows 2 mA per um
of width on Metal5 and 15 mA per um on TopMetal1, with its own limit for each via layer. The
busiest tap sends about half its current, 15.6 mA at 1.25 times the power, each way along its 20
um TopMetal1 strap, which is 0.8 mA per um or about 5% of the limit. The Metal5 straps beside a
tap share the current that leaves it east and west. The tap straps are 20 um wide because the
grid analysis of 10 um straps put the Metal5 strap beside a pad at 1.4 mA per um, the whole 70%
of its limit. The wider strap spreads the current north and south before it enters Metal5. The
power estimate is replaced by the power of the workload run's activity on the routed design, and
the IR and electromigration reports give the worst strap and via. The sign-off IR run feeds the
grid at the typical corner's supply (1.2 V) with the workload's power as measured there. The
current density check scales every current of that run by 1.25 times the workload's power over
the run's power, and by the run's supply over the slow corner's (1.08 V), because the limits are
stated at the slow corner. It reads the first supply from the IR run and the second from the
slow corner's Liberty files, and it fails when either cannot be read. The workload's power is not
reduced for the lower supply, which overstates the current at 1.08 V.

Budgets
=======

Uncertainty is 200 ps for setup and 50 ps for hold, and 400 ps and 250 ps on paths between
``clk`` and ``lite_clk``, with 5% OCV, at the slow corner (1.08 V, 125 C) and for hold also at
the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - path
     - budget at the slow corner
   * - SRAM read capture
     - 1.07 ns, which is 7.142 ns less 0.2 (uncertainty), 5.30 x 1.05 (clock to output,
       derated), 0.16 (bank select) and 0.15 (setup), and 1.87 ns with the 0.8 ns clock lead
   * - SRAM inputs
     - hold of 1.05 ns (A_DIN, A_BM) and 0.85 ns (A_ADDR) met by the 0.8 ns lead and the flop's
       clock to output, and 5.64 ns for the setup of A_WEN and A_MEN
   * - matching round
     - 6.94 ns from the registered flags through two 8:1 round-robin arbiters to the pointer and
       grant registers, all within the scheduler
   * - crossbar bus
     - 6.94 ns from the bus register at slot *i* to the output register at slot *j*, up to
       4.4 mm of wire
   * - ingress inputs
     - 3.2 ns input delay, 3.74 ns to the first register beside the pins
   * - credit inputs
     - 2.9 ns input delay, 4.04 ns to the credit return register
   * - TREADY
     - 2.9 ns output delay, 4.04 ns from the TREADY register
   * - egress outputs
     - 3.6 ns output delay, 3.34 ns from the output register, because the egress neighbour's
       logic sits beyond its own macros
   * - AXI4-Lite
     - 7.1 ns each way on ``lite_clk``, 6.98 ns inside, with the register file at the west edge
   * - between domains
     - 6.742 ns from a register of one clock to the next edge of the other, 7.142 ns less the
       400 ps uncertainty
   * - scan shift
     - 20 ns input and output delay at 50 ns, with the tester strobing at 40% of the cycle

Reference model
===============

The reference model (``model/shadbush_model.py``) follows this specification cycle by cycle at
the level of the latency table: segmentation and headers, admission and drop by PORT_ENABLE and
OUTPUT_DISABLE, the token bucket, slot allocation and the write buffer, queue occupancy, the
scheduler with its credit rules and both guards, the read and output timing, and egress
neighbours with a number of buffers, a drain period and a credit delay. It also answers register
reads and writes with the responses of the register map, and clears its state as a core reset
and a lite reset do, without the edge timing of the synchronizers. A register write takes effect
between two edges, OUTPUT_DISABLE reaching the inputs one edge later through the core's copy, and
the model runs no memory test. A new model starts with every port enabled, unlike the register
map's reset value, so that traffic runs without a register write. Its commands compute the figures of this
document:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - result
   * - ``figures``
     - outline, slot pitch, logic column, south band, tap pitch and current, read slack,
       uncontended latency, drain, service and starvation bounds, reset lengths
   * - ``latency``
     - latency of one single-cell packet of every length from 1 to 60 bytes
   * - ``workload``
     - throughput, latency and write buffer occupancy of the peak workload
   * - ``starvation``
     - the bounds, and the worst waits of the hotspot, slow_egress, streams and slow_stream
       cases
   * - ``segment``
     - the cells and words of one packet, for a length, a final TKEEP and a null TLAST beat

``--cells`` sets *C* for every command. The tests of the model check it against the figures
stated here.
