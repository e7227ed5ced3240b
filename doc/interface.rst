==============================================
Repacking Crossbar Interface Specification
==============================================

1 Ports
=======

The block ``repack`` takes spill warps from the SM, returns refill warps of one bucket to it, keeps overflow
pages in the L1 and is configured over a 16-bit register ring. Every output is driven from a flop, and every
data port is registered at the boundary. The ring ports are in the ``ring_clk`` domain, the scan ports are used
in shift mode, and all other ports are in the ``clk`` domain.

===================  ====  ======  ======================================================================
Port                 Dir   Width   Description
===================  ====  ======  ======================================================================
``clk``              in    1       main clock, 1.1 GHz
``rst_n``            in    1       reset of the ``clk`` domain, active low
``spill_valid``      in    1       spill beat offered
``spill_ready``      out   1       spill beat taken when valid is high
``spill_data``       in    1,024   register r of lane L in bits [32L+31:32L] of beat r
``spill_key``        in    192     key of lane L in bits [6L+5:6L], first beat
``spill_mask``       in    32      live lanes, first beat
``spill_regs``       in    3       registers per thread minus 1, first beat
``refill_valid``     out   1       refill beat offered
``refill_ready``     in    1       refill beat taken when valid is high
``refill_data``      out   1,024   register r of slot position L in bits [32L+31:32L] of beat r
``refill_bucket``    out   6       bucket of the warp, first beat
``refill_mask``      out   32      positions that hold threads, first beat
``refill_regs``      out   3       largest register count of the warp's threads minus 1, first beat
``ovf_req_valid``    out   1       L1 request offered
``ovf_req_ready``    in    1       L1 request taken when valid is high
``ovf_req_write``    out   1       1 for a write, 0 for a read of one 32-byte beat
``ovf_req_addr``     out   27      beat address
``ovf_req_data``     out   256     write data
``ovf_ret_valid``    in    1       read return offered
``ovf_ret_ready``    out   1       read return taken when valid is high
``ovf_ret_data``     in    256     read data
``ring_clk``         in    1       ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``       in    1       reset of the ``ring_clk`` domain, active low
``ring_in_valid``    in    1       flit on ``ring_in_data``
``ring_in_data``     in    16      ring flit in
``ring_out_valid``   out   1       flit on ``ring_out_data``
``ring_out_data``    out   16      ring flit out
``scan_en``          in    1       scan shift enable, 0 in function mode
``test_mode``        in    1       reset synchronizer bypass, 0 in function mode
``scan_in``          in    143     chain inputs, [16p+15:16p] partition p, [141:64] spine, [142] ring
``scan_out``         out   143     chain outputs, same order as ``scan_in``
===================  ====  ======  ======================================================================

In function mode ``scan_en`` and ``test_mode`` are 0.

2 Transfers and framing
=======================

A cycle is one period of ``clk``. On the spill, refill and overflow ports a transfer happens in a cycle in which
valid and ready are both high. Once a sender raises valid it keeps valid and the data stable until the transfer.
Gaps can occur between the beats of a warp on both the spill and the refill port.

A spill or refill warp is ``regs + 1`` beats (1 to 8), where ``regs`` is ``spill_regs`` or ``refill_regs`` of its
first beat. The sideband ports are valid on the first beat only. Framing is by count, so after reset the next
beat is a first beat. The SM resets its spill and refill framing with ``rst_n``, and the L1 resets its overflow
channel with it, so that no return of a request issued before a reset arrives after it.

3 Spill port
============

Each live lane of a spill warp (its bit of ``spill_mask`` set) carries one thread whose record has
``spill_regs + 1`` registers. Keys and data of lanes outside the mask are ignored. The SM never sends a warp
with an empty mask. Lane L of the warp belongs to bucket ``spill_key[6L+5:6L] mod NUM_BUCKETS``, where
``NUM_BUCKETS`` is the package parameter. ``NUM_BUCKETS`` is 16, so the bucket is ``key[3:0]``.

A warp of n beats holds the port for 2 ceil(n / 2) cycles, so the next first beat is accepted no earlier than
2 ceil(n / 2) cycles after this warp's first beat, and ``spill_ready`` is low for one cycle after a warp with an
odd number of beats. With the SM offering warps back to back and no position conflict, 8-register warps are
accepted one every 8 cycles while refills leave at their own full rate.

A warp whose lanes put m threads on one position (a position conflict, section 4.1) is written in m passes per
register pair, each of two cycles. The ingress registers may take the first beat of the next warp while the passes
are written, and ``spill_ready`` then stays low until the passes of the current pair are done.

Once a warp waits for a slot opening, the port takes at most five beats from that warp's first beat and then holds
``spill_ready`` low until a slot is released or qualifies. ``spill_ready`` is also held low while a bucket of the
warp waits for its eviction to be accepted, while a reload writes its page (section 5.2) and in reset. A drain and
``CONTROL.enable`` at 0 hold it low only ahead of a first beat (section 5.3).

4 Allocation and refill
=======================

4.1 Allocation
--------------

Each bucket has at most one open slot and a fill, the next free position in it. Lane L of bucket b takes position
``fill[b] + rank[L]`` of the bucket's open slot, where ``rank[L]`` counts the live lanes of bucket b below L in
the same warp. A slot fills its positions from its start fill upward without gaps. When it reaches 32 it is
complete, and the remaining lanes of the bucket go to a newly opened slot. The new slot starts at position 0, or
at the head page's thread count when the bucket has a page in L1. That page is then reloaded into positions 0 to
count - 1 of the new slot after the opening warp. A bucket without an open slot opens one at its next thread by
the same rule. Any two threads of one warp that take the same position, in different slots, are a position
conflict. The threads of one bucket in one warp take distinct positions, because a bucket holds at most one page
and its lanes wrap past position 31 only with 33 or more of them. A position conflict therefore has at most
``NUM_BUCKETS`` (16) threads.

4.2 Per-bucket order
--------------------

The threads of one bucket return, warp after warp and lane after lane (ascending position), exactly in the order
in which they were spilled (warp order, then ascending lane). Each thread returns exactly once.

4.3 Refill warps
----------------

A refill warp carries the threads of one slot. Its first beat holds the sideband below.

==================  ================================================================================
Field               Value on the first beat
==================  ================================================================================
``refill_bucket``   bucket of every thread in the warp
``refill_mask``     the low ``count`` bits set, where ``count`` (1 to 32) is the number of threads
``refill_regs``     largest register count among the threads, minus 1
==================  ================================================================================

Beat r carries register r of slot position L in ``refill_data[32L+31:32L]``. Positions at or above ``count`` and
registers beyond a thread's own count carry unspecified data. A complete slot gives a warp of 32 threads. A
partial slot gives a partial warp after an eviction without a free page and in a drain (section 5).

4.4 Refill order, rate and latency
----------------------------------

Slots are refilled in the order in which they became ready, which for complete slots is the order in which they
completed. The order of two slots that one warp completes is free. The completing spill of a slot is the warp whose
threads take its last free position. A slot becomes ready when the last beat of its completing spill reaches the
partition input registers, 7 cycles after that beat is accepted at the spill port when there is no position conflict
and no reload. A completing spill with an odd number of beats ends with its padding cycle, so its slot becomes ready
8 cycles after its last beat. An idle block grants the slot in that cycle, and the first refill beat leaves 6 cycles
after the grant. With ``refill_ready`` high, 8-register warps leave one every 8 cycles with each first beat directly
after the previous last beat.

The refill latency is measured from the spill side as

``refill_latency_cycles = first beat cycle - (acceptance cycle of the completing last beat + 7)``

for a completing warp with an even number of beats and without a position conflict. The block gives 6, and the
limit is 7.

With a position conflict a completing spill of p register pairs makes its slot ready between T and
T + 2(m - 1) min(p - 1, 2), with T as in section 9.1. Each register pair of a warp ahead that is among the two pairs
sent just before the spill's last pair can delay the slot by a further 2(m' - 1) cycles, where m' is the pass count
of that warp, and by one more cycle for each cycle that the warp is held for its slot events (section 9.2).

5 Eviction, reload and drain
============================

5.1 Eviction
------------

With 16 buckets at most 16 slots are partial, so the 64 slots run out only while complete slots wait for refill,
which makes eviction a case of refill backpressure. When a bucket must open a slot and none is free, a partial slot
(open and not complete) is chosen for eviction. The choice is the partial slot opened first among those that
qualify. A slot does not qualify while a spill to it is in flight (it was written in the last three cycles), while
its reload is in progress, or while its bucket has lanes in the warp that waits for the slot. The slot of a bucket
whose page still waits to be reloaded is never evicted, so a bucket has at most one page in L1.

When a free page exists within ``PAGE_LIMIT``, the slot is written to L1 as a page (section 6) and becomes its
bucket's page, and the slot is then free. Without a free page the slot is queued for refill as a partial warp. A
bucket holds its warps while its eviction waits to be accepted. Evictions go ahead of refills, so no refill is
granted while an eviction waits or has beats still to be read. An eviction takes about 11 cycles per register
pair.

An eviction that waits while ``refill_ready`` holds a refill interrupts that refill, which resumes after it. The
refill port still sends the warp's beats exactly once and in order, with no gap other than ``refill_valid`` low.

5.2 Reload
----------

A bucket whose slot was evicted has no open slot, so its next thread opens a slot at the page's thread count, and
the page is reloaded into positions 0 to count - 1 behind the opening warp. ``spill_ready`` is low while the reload
writes its page, from the third cycle after the cycle in which its first read return is taken until its last pair is
written. A reloading slot is neither queued nor evicted until the page's last pair is written. A later slot of the
same bucket that closes meanwhile waits behind it in the ready queue, because the reload carries the bucket's oldest
threads. A page returns to the free list once all its reads have returned.

A slot returns to the free list only after the SRAM of every partition has captured its last read. The block may
read up to three short refill warps ahead of ``refill_ready``, so their slots can return while ``refill_ready`` is
low.

5.3 Drain and enable
--------------------

A write of 1 to ``CONTROL.drain`` starts a drain. It closes every bucket in one cycle. Each closed open slot is
queued as a partial warp once no spill to it is in flight, and then every page in L1 is reloaded into a free
slot and queued as a partial warp. A warp whose first beat was accepted takes its remaining beats, and no new
first beat is accepted until the drain has ended. ``STATUS.drain_busy`` is 1 meanwhile. The drain includes every
warp whose first beat was accepted before the reply to the drain write leaves ``ring_out``. When drain busy falls,
every thread of those warps has returned or is queued.

``CONTROL.enable`` at 0 acts on the spill port in the same way. A warp whose first beat was accepted takes its
remaining beats, and no new first beat is accepted until enable returns to 1. Enable at 0 stops new refill grants
but not evictions or reloads, and a refill in progress completes.

6 Overflow port
===============

Each request carries one 32-byte beat. ``ovf_req_addr`` counts beats, and ``ovf_req_data`` is unspecified on a
read. The L1 returns one beat on ``ovf_ret_data`` for every read, in request order, and a read sees every earlier
write. ``ovf_ret_ready`` may be low. The block issues the reads of a page only after all the writes of that page,
and otherwise requests of different pages may come in any order.

A page holds the registers of one evicted slot in register-major order. Its thread count and register count are
kept in the block.

==============  ================================================================================
Item            Value
==============  ================================================================================
beat address    ``{PAGE_BASE[13:0], page[7:0], beat[4:0]}``
beat index      4r + p for register r (0 to 7) and partition p (0 to 3)
beat data       bits [32k+31:32k] hold register r of the thread at slot position 8p + k
beats written   4 (regs + 1), in ascending beat index
beats read      the same beats, in ascending beat index
page size       32 beats, 1 KiB
region          256 pages (256 KiB) from ``PAGE_BASE``
==============  ================================================================================

Data at positions at or above the page's thread count, and registers beyond a thread's own count, are
unspecified. ``PAGE_LIMIT`` bounds the number of pages in use at once, so the whole region is reserved for the
block.

7 Control ring
==============

7.1 Frames
----------

The ring carries 16-bit flits on ``ring_clk``, one in each cycle in which ``ring_in_valid`` is high. A frame starts
with a header flit.

========  ==========  ============================================================
Bits      Field       Value
========  ==========  ============================================================
[15:14]   type        01 write, 10 read, 11 reply, 00 reserved
[13:6]    hop count   nodes to pass before the target (0 to 255)
[5:0]     register    register index (0 to 63)
========  ==========  ============================================================

The three frame types are built as follows.

======  ================================================================================
Frame   Flits
======  ================================================================================
write   header (type 01), then one data flit
read    header (type 10)
reply   header (type 11, hop count 0, register of the command), then one data flit
======  ================================================================================

The flits of a frame travel in consecutive cycles. Type 00 is reserved and is never sent.

7.2 Node
--------

The node forwards every flit that is not for it with one cycle of latency. It takes a write or read whose hop
count is 0, and it forwards every other command with its hop count decreased by 1 and its data flit unchanged.
Replies are forwarded unchanged. A command taken by the node is not forwarded.

Every command taken gets a reply frame whose data flit is the register value after the command. A write to a
read-only or unused register is ignored, and its reply carries the current value, which is 0 for an unused index
(9 to 63). A read of an unused index returns 0. The reply goes out on ``ring_out`` in the first cycles in which
the node forwards nothing, within 16 ``ring_clk`` cycles of the command's last flit while ``rst_n`` is high.

The controller sends one command at a time and sends nothing more until its reply has returned, so no flit
arrives for forwarding while a reply is pending, and the two reply flits leave in consecutive cycles. A command
for the node that arrives while its previous command has not been replied to is dropped and gets no reply.

7.3 Registers
-------------

The registers are 16 bits wide. Bits not listed read as 0 and are ignored on a write.

=====  ================  ====================================================  ==========  ======
Index  Name              Bits                                                  Reset       Access
=====  ================  ====================================================  ==========  ======
0      ``CONTROL``       [0] enable, [1] drain (a write of 1 starts a drain,   enable 1,   rw
                         a read gives drain busy)                              drain 0
1      ``PAGE_BASE``     [13:0] L1 address bits [26:13] of page 0              0           rw
2      ``PAGE_LIMIT``    [8:0] pages that may be in use at once (0 to 256)     256         rw
3      ``STATUS``        [6:0] free slots, [7] drain busy, [8] reload busy     64          ro
4      ``FREE_PAGES``    [8:0] free pages within the limit                     256         ro
5      ``SPILL_COUNT``   [15:0] spill warps accepted, wrapping                 0           ro
6      ``REFILL_COUNT``  [15:0] refill warps sent, wrapping                    0           ro
7      ``EVICT_COUNT``   [15:0] pages written, wrapping                        0           ro
8      ``RELOAD_COUNT``  [15:0] pages reloaded, wrapping                       0           ro
=====  ================  ====================================================  ==========  ======

The registers live in the ``clk`` domain. A read gives the value at the moment the command is served there.

``CONTROL.enable`` and ``CONTROL.drain`` act as given in section 5.3. The reply to a write of 1 to
``CONTROL.drain`` shows bit 1 set, and a read shows 1 until the drain has ended. A write of 1 while a drain is
busy has no effect.

``PAGE_LIMIT`` takes values 0 to 256, and a write of 257 to 511 in bits [8:0] is stored as 256. ``FREE_PAGES`` is
``PAGE_LIMIT`` minus the pages in use, or 0 when more pages are in use than the limit allows. ``STATUS`` gives the
free slots (0 to 64), drain busy and reload busy (a reload accepted and its page not fully returned). The counters
count every event once and wrap at 16 bits. ``SPILL_COUNT`` counts spill warps accepted at the port,
``REFILL_COUNT`` refill warps sent, ``EVICT_COUNT`` pages written and ``RELOAD_COUNT`` pages reloaded. The cycle in
which a warp or page is counted is free, so the counters are exact when the block is quiet.

8 Resets
========

Each reset is asserted low at its pin, acts through a synchronizer in its own clock and returns its domain to the
reset state. The outputs of the domain fall at the second edge of its clock after the pin falls, and the domain
leaves reset at the second edge after the pin rises. The minimum lengths cover the two-flop synchronizer, the
reset registers that follow it and the side of the handshake that each reset clears.

==============  =============  =====================================================  ==============================
Reset           Minimum        Returns to the reset state                             Keeps
==============  =============  =====================================================  ==============================
``rst_n``       16 ``clk``     the whole ``clk`` domain, with every slot free, every  record and link SRAM contents,
                cycles         bucket empty with no open slot and no page, every      the held data of the
                               page free, the ready queue empty, the registers at     handshake, the ring domain
                               their reset values and the ``clk`` side of the ring
                               handshake idle
``ring_rst_n``  4              the node pipeline, the frame state (the next flit is   every register, the held data
                ``ring_clk``   a header), a pending reply and the ring side of the    of the handshake, the ``clk``
                cycles         handshake, which returns to idle                       domain
==============  =============  =====================================================  ==============================

No port accepts or offers a transfer while the logic behind it is in reset.

==================  ======================  ============================================================
Port                While in reset          After release
==================  ======================  ============================================================
``spill_ready``     low                     high within 16 ``clk`` cycles of the release of ``rst_n``,
                                            with ``CONTROL.enable`` at 1
``refill_valid``    low                     low until a refill warp is granted
``ovf_req_valid``   low                     low until an eviction starts
``ovf_ret_ready``   low                     high or low, no return is due before a read is issued
``ring_out_valid``  low in ``ring_rst_n``   as given below for the first two ``ring_clk`` cycles after
                                            the release
==================  ======================  ============================================================

``rst_n`` alone leaves the ring domain running. The node keeps forwarding flits. A command that it has taken gets
its reply, at the latest once the ``clk`` domain has left reset, and a write in it is applied before the reset,
after it, or both. When the reset has ended and the reply has returned, the register holds either its reset value or
the written value, and the reply carries the written value. The SM and the L1 are reset with ``rst_n`` (section 2).

``ring_rst_n`` alone drops the flits in the node and any pending reply, and ``ring_in`` is ignored while it is
asserted. The held data of the handshake is not reset, so a command in flight is applied whole or not at all and
never as a mix of old and new bits. The ``clk`` side of the handshake returns to idle by itself. The controller is
reset with ``ring_rst_n`` and does not wait for the reply of a command sent before it. The first two cycles after
the release are the cycles that end at the first and second ``ring_clk`` edges after ``ring_rst_n`` rises. A command
whose header is sampled at one of these edges is served, after the ``clk`` side has returned to idle, and a flit for
another node that is sampled at them is dropped.

Both resets together, with their assertions overlapping and each at least its minimum length, return both domains
to the reset state. Either may be released first. Every register then holds its reset value and no reply is sent
for a command in flight.

9 Requests that meet
====================

9.1 Refill behind the last spill into its slot
----------------------------------------------

The outcome differs between the frozen build and the ECO build, which carries the late change in
``lane_partition`` with the same ports, pins and latency.

In the frozen build a refill granted within two cycles of its slot becoming ready may return old record contents
for the last register pair written by the last spill into the slot, at the positions that spill wrote. The last
spill is the completing spill, or for a slot closed by a drain or by an eviction without a free page, the last
spill before the close. Every other register is exact.

The grant is not visible at the ports. Let T be the acceptance cycle of the last beat of that spill plus
7 + 2 (m - 1), for a warp written in m passes per pair, and one more for a spill with an odd number of beats. In
the frozen build the exception can apply only when the first beat of the slot's refill is offered no later than
T + 8, or when ``refill_ready`` is low in a cycle from T to that beat. Every other refill is exact.

In the ECO build every refill is exact, including a refill granted in the cycle in which its slot becomes ready.

9.2 Other cases
---------------

Every other place where requests meet on one address or resource has the outcome below.

========================================  ======================================================================
Requests that meet                        Outcome
========================================  ======================================================================
spill write and refill read on one SRAM   The read goes first and the write waits in the two-entry write queue
                                          of the position. Both complete, and the queue never overflows under
                                          the spill rate of section 3.
eviction and a spill in flight            A slot with a spill in flight or a reload in progress is never chosen
                                          (section 5.1). When no slot qualifies, the warp that needs a slot
                                          waits at the spill port as given in section 3.
eviction and a stalled refill             An eviction interrupts a refill that ``refill_ready`` holds. The
                                          refill's beats at the port stay exact, in order and without repeats.
eviction reads and refill grants          The eviction goes first. No refill is granted while an eviction waits
                                          or has beats still to be read. Only the timing of the refill changes.
reload and refill                         A reloading slot is neither queued nor evicted until the page's last
                                          pair is written, even when spills complete it first. It is then queued
                                          in that order.
drain and spill traffic                   A warp whose first beat was accepted takes all its beats, and the
                                          drain includes the warps given in section 5.3.
drain write while a drain is busy         Ignored. The running drain continues.
two commands on the ring                  A command for the node that arrives while its previous command has
                                          not been replied to is dropped without a reply.
``PAGE_LIMIT`` change                     A new value applies to evictions whose victim is chosen after it. An
                                          eviction chosen before keeps its page or partial warp, even when an
                                          earlier eviction delays its first write. Pages in use stay valid and
                                          are reloaded as usual. A raised limit makes pages available at once.
``PAGE_BASE`` change                      Each request takes its address from ``PAGE_BASE`` when it is issued.
                                          ``PAGE_BASE`` may change only while no page is in use (``FREE_PAGES``
                                          equal to ``PAGE_LIMIT`` and reload busy 0). A change while a page is
                                          in use has an unspecified outcome.
``CONTROL.enable`` cleared                A warp whose first beat was accepted takes all its beats, then no
                                          first beat is accepted. No new refill is granted, and a refill in
                                          progress completes. Evictions and reloads go on. Traffic resumes when
                                          enable returns to 1.
release and reuse of a slot               A slot is free again only after the SRAM of every partition has
                                          captured its last read, freezes included, so a new spill never
                                          overwrites a record that is still to be read.
release and reuse of a page               A page is free again only after every read of its reload has returned,
                                          so the writes of its next eviction follow those reads.
completions and openings in one cycle     At most one bucket completes or opens a slot per cycle, or does both
                                          in one event. A warp with several such events is held one cycle per
                                          extra event, and one cycle more when it opens a slot behind a page.
                                          Only the throughput changes.
configuration write and ring reset        The write is applied whole or not at all (section 8).
========================================  ======================================================================

10 Partition ports
==================

The partition ``lane_partition`` is instantiated four times. Partition p holds global positions 8p to 8p + 7, takes
``scan_in[16p+15:16p]`` and drives ``scan_out[16p+15:16p]``. Every input and output is registered at the partition
edge.

================  ====  ======  ======================================================================
Port              Dir   Width   Meaning
================  ====  ======  ======================================================================
``clk``           in    1       main clock
``rst``           in    1       synchronous reset, active high, from a spine flop
``spill_data``    in    1,024   the beat from the spine drive register, all 32 lanes
``spill_sel``     in    40      lane (0 to 31) to take, [5k+4:5k] for local position k
``spill_slot``    in    48      slot to write, [6k+5:6k] for local position k
``spill_valid``   in    8       the beat carries a thread for local position k
``spill_pair``    in    2       register pair of the beat
``spill_odd``     in    1       0 for the even beat (register 2p, low half), 1 for the odd beat
                                (register 2p+1, high half)
``read_slot``     in    6       slot of the read command
``read_pair``     in    2       pair of the read command
``read_valid``    in    1       read command valid
``read_freeze``   in    1       stop the refill output stage
``refill_data``   out   256     local position k in [32k+31:32k]
``refill_valid``  out   1       one new beat in this cycle
``scan_en``       in    1       test enable of the clock gates
``scan_in``       in    16      chain inputs, stitched by the flow
``scan_out``      out   16      chain outputs, 0 in the RTL until stitched
================  ====  ======  ======================================================================

The spine sends a pass as an even beat followed by its odd beat in the next cycle, with the same select, slot,
valid and pair. Each position receives at most one pair every two cycles. An odd beat whose register does not
exist is still sent, with an undefined half. Inside the partition the input register (edge 7 of the spill
pipeline) is followed by a 32-bit crossbar register per position (edge 8), write combining into one 64-bit word
per position and pass, and a two-entry write queue per position. A read has priority over a write at the SRAM,
and the write queue never overflows (an assertion checks it).

A read command is registered at the input, the SRAM captures ``{slot, pair}`` at the next edge, and the data
enters a two-entry read buffer of 64 bits per position one edge later. The output register sends the even half
(register 2p) and then the odd half (register 2p + 1) of the head pair, then pops it. ``refill_valid`` is high
for exactly one cycle per beat. A command at the partition pins in cycle c gives its first beat on
``refill_data`` in cycle c + 4 at best.

The partition registers ``read_freeze``, and while the registered freeze is high the output register loads no new
beat. A freeze at the pins in cycle f gives ``refill_valid`` low from cycle f + 2, and a beat already committed in
cycle f + 1 still appears. The spine issues a read command only when ``read_freeze`` was low in the command's own
cycle and in the cycle before, and at least two cycles after its previous read command. With this rule the read
buffer never overflows (an assertion checks it). Read commands two cycles apart with none under an asserted
freeze are not enough, because a freeze that toggles every other cycle then brings a third pair.

In the frozen build a read does not compare with the pending writes of the crossbar register or the write queue.
In the ECO build each position compares the read's ``{slot, pair}`` with the pass whose odd beat is in its input
register and with the word at the head of its write queue, in the cycle in which the SRAM data enters the read
buffer, and the buffer takes the newer word. The forwarded word is still written to the SRAM, so later reads
return it as well. The outcome of a read of the same ``{slot, pair}`` at the pins in cycle t + d, with t the
cycle in which a pass's odd beat is at the pins, is given below.

==============  ============  ============
d               Frozen build  ECO build
==============  ============  ============
-2 or less      old data      old data
-1, 0 and +1    old data      new data
+2 or more      new data      new data
==============  ============  ============

Old data is the word as it was before the pass, and new data is the word that the pass writes (both halves).
This gives the outcome of section 9.1.
