=====================================
Repacking Crossbar Design Plan
=====================================

1 Design
========

The repacking crossbar sits beside the register file of one SM. The SM spills the live registers of diverged
threads into it as whole-thread records, each tagged with a 6-bit coherence key, and takes back warps whose
threads share a bucket. The block is built in ASAP7 at 1.1 GHz as the top level ``repack``, which contains a
spine and four instances (``u_part0`` to ``u_part3``) of one hardened partition ``lane_partition``. The ports and
the behaviour seen at them are specified in the Repacking Crossbar Interface Specification.

1.1 Units
---------

The units and their planned sizes are listed below.

====================  =========  ======================================================  ======================
Unit                  Level      Contents                                                Planned cells
====================  =========  ======================================================  ======================
``lane_partition``    partition  eight lane positions, each with a spill select          24,000 each
                                 crossbar, write combining, one 256x64 record SRAM and
                                 the refill gather
``spill_ingress``     spine      spill port registers, beat staging for position         in spine
                                 conflicts, page reload merge
``allocator``         spine      bucket table in flops, fill counter loop, warp slot     in spine
                                 free list, steering per position
``refill_scheduler``  spine      ready queue, grant, read command sequencing, freeze,    in spine
                                 slot release
``refill_egress``     spine      refill output register slice, quarter select for        in spine
                                 evicted beats
``overflow_engine``   spine      victim page writes and reloads, page free list and      in spine
                                 bucket chains in the 256x32 link SRAM
``ring_node``         spine      control ring node, control and status registers, clock  in spine
                                 domain crossing
``reset_sync``        spine      reset synchronizers of both clocks                      in spine
spine                 top        all spine units                                         16,000 estimated,
                                                                                         about 25,000 counted
block                 top        spine and four partitions                               112,000
====================  =========  ======================================================  ======================

The spine estimate of 16,000 cells was made before its stages were counted. The stages of this plan give about
11,000 spine flops (data registers at edges 1 to 4, refill slice and skid, port registers, bucket table,
allocator stages and queues) and at least 3,000 data multiplexers before the allocator logic, which is about
25,000 cells. The first synthesis measures the spine by unit, and any overrun is reported. The spine is neither
padded nor cut to meet its estimate.

The bucket count ``NUM_BUCKETS`` is a package parameter and the one sizing parameter of the block. It is 32 in
this plan, and any value from 16 to 48 is accepted. It scales the allocator only, and it is set once after the
first synthesis to the value that brings the total nearest 112,000 cells. A key maps to bucket
``key mod NUM_BUCKETS``, so every key has a bucket, and keys that share a bucket share refill warps.

1.2 Slots and records
---------------------

The block holds 64 warp slots. A slot is one record address in all 32 record SRAMs, so slot ``s`` at lane
position ``k`` is record ``s`` of the SRAM of position ``k``. A record holds eight 32-bit registers as four 64-bit
words at word address ``{slot[5:0], pair[1:0]}``, with register 2p in bits 31:0 and register 2p+1 in bits 63:32
of word p. Every SRAM access reads or writes one register pair of one thread. Position ``k`` lives in partition
``k / 8`` at local position ``k mod 8``.

2 Pipelines
===========

Edge n is the clock edge that ends cycle n - 1, counted from the cycle in which a beat is accepted or a slot is
granted (cycle 0). Every signal between the spine and a partition goes from a flop to a flop.

2.1 Spill and allocation
------------------------

The table follows the first beat of a warp that is accepted at the spill port in cycle 0.

====  ========================================  ==================================================
Edge  Data path (1,024 bits)                    Allocation
====  ========================================  ==================================================
1     ingress register in the south strip       ingress register for keys, mask and register count
2     delay register                            A1 forms the bucket of each lane, the count per
                                                bucket and the rank of each lane in its bucket
3     staging register (even or odd beat)       A2 runs the fill counter loop and gives the
                                                position and slot of each lane
4     spine drive register                      A3 gives the lane select, slot and valid per
                                                position for each pass, and the pass count
5     partition input register                  steering registered in the partition
6     crossbar register, 32 bits per position
7     first write chance at the SRAM
====  ========================================  ==================================================

The fill loop at A2 (``fill <- fill + count``, with the wrap test and the slot switch) is the one path that
pipelining cannot remove, because warps may arrive every cycle. A1 is kept out of the loop, so A2 holds only a
6-bit add, the wrap compare, a priority pick of the one bucket that may open a slot, and the slot switch, with the
next free slot registered ahead of time. The loop is expected to need LVT cells. At most one bucket opens a slot
per cycle, and a warp that needs more openings is held at A2 for one cycle per extra opening. The hold is
registered before it fans out to the about 2,800 upstream flops.

Lanes of different buckets can land on one position, which is a position conflict. A3 gives the warp a pass count
m, the largest number of its threads on any one position. Each register pair is then sent m times as an even
and an odd beat, and pass j steers the j-th thread of every position, while ``spill_ready`` is held low. A pass
writes one 64-bit word per position, so one pair register per position is enough. A3 registers the lane vector
from A2 (position and slot of each of the 32 lanes, 352 bits) and derives the steering of each pass as the pass
is sent. Storing the steering of up to 32 passes would take 12,288 flops.

``spill_ready`` comes from a flop, so the ingress has a skid entry for the beat that arrives in the cycle in
which ready falls. The data registers at edges 1 to 4 match the allocation depth, and every stage added to the
allocator costs 1,024 flops there.

2.2 Refill
----------

The table follows a slot that is granted in cycle 0.

====  ======================================================================
Edge  Stage
====  ======================================================================
1     read command register in the spine (slot, pair 0)
2     read command register in the partition
3     SRAM captures the address
4     read buffer, 64 bits per position, two entries
5     partition output register, 32 bits per position
6     refill register slice in the south strip, first beat at the port
====  ======================================================================

A slot is granted when it is at the head of the ready queue, ``CONTROL.enable`` is 1, no freeze is asserted and
the read command for the last pair of the previous warp has been issued. Pair commands go to all four partitions
at least two cycles apart, also across warps, and none is issued in a cycle that drives the freeze.

``refill_ready`` is registered in the south strip and stops the read pipeline through a registered freeze. The
output slice holds the beats that the freeze latency lets through. Each position has a second read buffer entry
because the SRAM output does not hold its data.

Eviction reads share this path. The freeze paces them to one partition per cycle, and the quarter select beside
the refill slice passes the 256 bits of partition p as page beat (r, p) to the overflow engine. An eviction may
interrupt a refill that ``refill_ready`` has stalled. The refill keeps its slot, its pairs that have not reached
the output slice are discarded, and they are read again after the eviction. A stalled SM therefore never blocks
the eviction that frees a slot.

A slot returns to the free list only after the SRAM of every partition has captured the slot's last read
command, freezes included.

2.3 Throughput and latency
--------------------------

An 8-register warp is four register pairs. On the spill side each pair passes as an even and an odd beat in
consecutive cycles, so the warp takes 8 cycles at the port and each position receives one pair write every two
cycles. On the refill side one pair command reaches every position each two cycles and each read gives two
beats, so the warp leaves in 8 cycles, and the next grant follows the last pair command without a gap. Each
single-port SRAM then serves one write and one read in every two cycles, which is its full rate. A read has
priority at the SRAM port, and a two-entry write queue per position absorbs the phase between the two streams.

A warp of n beats holds the spill port for 2 ceil(n / 2) cycles. Back-to-back warps with an odd number of
registers would otherwise give a position one pair write per cycle and overflow its write queue.

From a grant in cycle 0 the first refill beat is at the port in cycle 6. The planned figures are compared with
their limits below.

==============================================  =======  =====
Figure                                          Planned  Limit
==============================================  =======  =====
spill cycles per 8-register warp                8        8
refill cycles per 8-register warp               8        8
refill latency in cycles, grant to first beat   6        7
==============================================  =======  =====

2.4 Overflow, reload and drain
------------------------------

When a bucket must open a slot and none is free, the overflow engine evicts the oldest partial slot to L1 as a
page. With no page free within ``PAGE_LIMIT``, the slot is queued for refill as a partial warp instead. A bucket
whose slot went to a page starts its next slot at the page's thread count, and the page is reloaded into the
positions below that count through ``spill_ingress`` and the staging registers, behind the opening warp and with
``spill_ready`` low. A drain acts through A2 and closes every bucket in one cycle. The rules seen at the ports are
given in the Repacking Crossbar Interface Specification, section 5.

The link SRAM holds one entry per page (next page, thread count, register count). The page free list and the
bucket chains are linked lists through it, with their heads and tails in flops. Reset leaves the SRAM contents as
they are, so after reset the free list starts as a counter of never-used pages up to ``PAGE_LIMIT`` and links
only pages freed since then.

3 Memories
==========

The block contains 33 SRAMs, all behind the wrappers ``sram_256x64`` and ``sram_256x32``.

=====  ===================  =============  ============  ====================================  ============
Count  Macro                Size (um)      Words x bits  Use                                   Power for IR
=====  ===================  =============  ============  ====================================  ============
32     ``fakeram_256x64``   16.72 x 42.00  256 x 64      record SRAM of one lane position,     6 mW each
                                                         eight per partition
1      ``fakeram7_256x32``  8.36 x 42.00   256 x 32      page link SRAM beside                 4 mW
                                                         ``overflow_engine`` in the spine
=====  ===================  =============  ============  ====================================  ============

The SRAMs take 22,823 um2 in all and 196 mW for the IR analysis. Their models have a single timing view, so
every timing figure through an SRAM is an estimate. The simulation models overwrite a word on a write, as the
memory does, while the behavioural models of the kit OR the new data into it.

4 Clocks, modes and resets
==========================

The two clocks are listed below.

============  ===================  ================  =============  ==========================
Clock         Function mode        Shift mode        Pin            Relation
============  ===================  ================  =============  ==========================
``clk``       1.1 GHz (0.909 ns)   100 MHz (10 ns)   south centre   main clock
``ring_clk``  200 MHz (5.0 ns)     100 MHz (10 ns)   west edge      asynchronous to ``clk``
============  ===================  ================  =============  ==========================

The timing conditions apply at both levels, and the port budgets at the ports of ``repack``.

==========================================  =============================================
Item                                        Value
==========================================  =============================================
setup corner                                SS, 0.63 V, 100 C
hold corners                                SS and FF
on-chip variation                           5% (0.95 early, 1.05 late)
clock uncertainty                           30 ps setup, 8 ps hold
spill and refill port delay                 330 ps outside the block, input and output
overflow port delay                         450 ps outside the block, input and output
ring port delay                             2.0 ns outside the block, input and output
scan port delay                             40% of the period, input and output
crossing between ``ring_clk`` and ``clk``   0.909 ns at most
SLVT cells                                  28% of cells at most
==========================================  =============================================

The block has two modes.

=========  ========================================  ===========  =============  ==========================
Mode       Clocks                                    ``scan_en``  ``test_mode``  Resets
=========  ========================================  ===========  =============  ==========================
``func``   ``clk`` 1.1 GHz, ``ring_clk`` 200 MHz     0            0              through the synchronizers
``shift``  both at 100 MHz                           1            1              straight from the pins
=========  ========================================  ===========  =============  ==========================

Configuration crosses from ``ring_clk`` to ``clk``, and status back, through a four-phase level handshake with
held data, synchronized by ``sync_cell`` instances. These are the only paths between the two clocks.

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Each goes through a two-flop
synchronizer in its own clock and acts synchronously after it, because every flop is a scan flop without an
asynchronous reset. The spine sends ``rst`` to each partition from a flop of its own, and the partition
registers it at its edge. With ``test_mode`` at 1 the synchronizers are bypassed and the resets come straight
from the pins. The minimum lengths and the effect of each reset are given in the Repacking Crossbar Interface
Specification, section 8.

5 Test
======

Every flop is a scan flop. Clock gates (``clock_gate``, an ICG cell with its test enable on ``scan_en``) cover
every register bank that has an enable. The scan chains are arranged as follows.

============  ========  =============  ==================================================  ====================
Chains        Number    Clock          Scan ports                                          Capacity (flops)
============  ========  =============  ==================================================  ====================
partition p   16 each   ``clk``        ``scan_in[16p+15:16p]``, ``scan_out[16p+15:16p]``   4,800 per partition
spine         48        ``clk``        ``scan_in[111:64]``, ``scan_out[111:64]``           14,400
ring          1         ``ring_clk``   ``scan_in[112]``, ``scan_out[112]``                 300
total         113
============  ========  =============  ==================================================  ====================

A chain holds at most 300 flops, never mixes clocks and never ends on the first stage of a synchronizer. The
capacity covers the planned 11,000 spine flops. The partition chains are stitched in the partition flow, and the
partition RTL ties its ``scan_out`` to 0 until then.

6 Floorplan
===========

The floorplan follows the data flow. Spill and refill enter at the south edge beside the register file, run up a
north-south spine and reach four partitions, two on each side. The figures below are first values. After the
first synthesis the partition outline is recomputed from the measured cell area with the same rule.

6.1 Partition
-------------

The partition is sized for 50% utilization, counting standard cells and SRAMs over the core area. Its long side
runs along the spine and is set by one column of four SRAMs.

===============  =============  ======================================================================
Quantity         Value          Basis
===============  =============  ======================================================================
standard cells   3,600 um2      24,000 cells at 0.15 um2 average, scan flops and growth included
SRAMs            5,618 um2      8 x 16.72 x 42.00 um
total            9,218 um2
core area        18,436 um2     9,218 / 0.50
long side        172 um         column of four SRAMs (4 x 42 = 168 um) and a 2 um halo at each end
short side       112 um         18,436 / 172 = 107.2 um, rounded up to 112 um
outline          112 x 172 um   1.54:1, 47.9% utilization
===============  =============  ======================================================================

The eight SRAMs stand in two columns of four along the far edge, with their pins facing the spine and a 2 um halo
around each. The SRAMs block only M1 to M4, so the pins of the far column leave on M5 and M6 over the near
column. The two columns with halos take about 41 um, which leaves about 71 um of rows toward the spine.

Every partition port is on the spine-facing edge. Spill data pins are ordered by bit and then lane, so each bit
slice of the crossbar is local to its 32 pins. Refill pins are ordered by position next to their SRAM, with the
steering and read command pins between the two groups. The 1,425 pins on M4 and M6 over 172 um use about one
track in four.

6.2 Top level
-------------

The partitions sit two on each side of the spine. The west pair is mirrored about the vertical axis, so one pin
order serves all four and each spill bit crosses the spine at one height. A strip along the south edge holds the
spill ingress and the refill slice under their pins, and the link SRAM sits in the spine beside the overflow
engine at the north end.

The spine width is set by the vertical signals at its south end, where the spill bus rises to all four
partitions and the refill data comes down.

========================  ==========  ============  ==============================================================
Signal group              Direction   Signals       Contents
========================  ==========  ============  ==============================================================
spill beat and steering   north       1,411         data 1,024, select 160, slot 192, valid 32, pair and half 3
refill data               south       1,028         data 1,024, valid 4
evicted page beats        north       258           to ``overflow_engine``, data 256, valid, ready
reload beats              south       258           to ``spill_ingress``, data 256, valid, ready
control                   both        about 60      read command, freeze, resets, configuration and status
total                                 about 3,000
========================  ==========  ============  ==============================================================

The routing pitches of the ASAP7 technology LEF give the track densities below.

======  ===========  ===========  ==============
Layer   Direction    Pitch (nm)   Tracks per um
======  ===========  ===========  ==============
M3      vertical     36           27.8
M4      horizontal   48           20.8
M5      vertical     48           20.8
M6      horizontal   64           15.6
M7      vertical     64           15.6
======  ===========  ===========  ==============

M3, M5 and M7 give 64.2 vertical tracks per um. At 55% track use the spine needs 3,000 / (64.2 x 0.55) = 85 um,
and it is made 86 um wide.

The south pins take the central 170 um of the south edge, which is 10,900 tracks on three layers, so a pin uses
about one track in five. The 84 um of pins beside the spine put about 574 signals on each side, and these turn
into the spine inside the south strip on M4 and M6 (36.5 tracks per um). At 55% use this needs
574 / (36.5 x 0.55) = 28.6 um, so the strip is 30 um high. Pins spread over the whole edge would put about 850
signals on each side.

M7 over the partitions runs only north-south, so the east test pins and the west ring pins reach the spine
through the horizontal channel between the south and north pairs. The 228 test signals need
228 / (36.5 x 0.55) = 11.4 um of M4 and M6, so the channel is 12 um, the widest plain channel allowed. The
channels between the partitions and the spine are 4 um, and the outline keeps a 2 um margin on the west, east
and north edges. The strip itself borders the south edge. The die follows from these sizes.

===============  ================================  ========
Direction        Sum (um)                          Total
===============  ================================  ========
west to east     2 + 112 + 4 + 86 + 4 + 112 + 2    322 um
south to north   30 + 172 + 12 + 172 + 2           388 um
===============  ================================  ========

6.3 Pins
--------

The pins are placed on the edges that face their source.

==========  ======================================  ======  ===========  ========================================
Edge        Ports                                   Pins    Layers       Placement
==========  ======================================  ======  ===========  ========================================
south       spill, refill, ``clk``, ``rst_n``       2,322   M3, M5, M7   central 170 um, ``clk`` at the centre
north       overflow                                544     M3, M5, M7   above the spine
west        ring                                    36      M4, M6       at the mouth of the horizontal channel
east        ``scan_en``, ``test_mode``,             228     M4, M6       at the mouth of the horizontal channel
            ``scan_in``, ``scan_out``
partition   every partition port                    1,425   M4, M6       spine-facing edge, clock pin at
                                                                         mid-height
==========  ======================================  ======  ===========  ========================================

6.4 Routing layers
------------------

The routing layers are split between the levels as follows.

===================  ===============  ==============================================
Level                Signal routing   Power
===================  ===============  ==============================================
``lane_partition``   M1 to M6         grid up to M6, supply pins on M6
``repack``           M1 to M7         M8 and M9, down to the partition supply pins
===================  ===============  ==============================================

6.5 Clock tree
--------------

The clock enters at the south centre, runs up the spine and reaches the clock pin of each partition at
mid-height of its spine-facing edge. The insertion budget matches the register-file tree and is split between
the levels as follows.

======================================================  ========
Path                                                    Budget
======================================================  ========
``clk`` pin to the clock pin of each partition          245 ps
partition clock pin to any sink inside the partition    350 ps
``clk`` pin to any sink                                 595 ps
skew between any two sinks of ``clk``                   100 ps
======================================================  ========

The top's own sinks are balanced to the partition flops. The 33 SRAM clock pins (25 fF each) get leaf buffers
of their own.

6.6 Power grid and IR drop
--------------------------

The static IR drop of a partition adds to that of the top grid that feeds it, so the limit per rail is shared
between the levels.

======================  ========================
Level                   Static IR drop per rail
======================  ========================
``lane_partition``      0.5%
``repack`` (top grid)   2.0%
block, the two added    2.5%
======================  ========================

The top grid carries the current of the whole block, about 1.8 W/mm2 with the SRAMs and clock pins, which is why
it takes the larger share. The feed points of the top grid are derived from the total power.

7 Frozen read hazard and late change
====================================

A slot enters the ready queue in the cycle in which the last beat of its completing spill reaches the partition
input registers. A read of that slot reaches a partition no earlier than two cycles later, while the last pair
can still sit in the crossbar register or the write queue. The frozen partition does not compare a read with its
pending writes, so a refill granted within two cycles of the slot becoming ready can return the old contents of
that pair. The Repacking Crossbar Interface Specification, section 9, states this outcome.

The late change makes that refill exact. It adds the compare and a forward from the write queue into the read
buffer, inside the partition, with outline, pins and top unchanged. Space for it is left beside the read path.
The frozen and the changed partition meet the same limits in all four placements.
