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

The units are listed below with their cells at 16 buckets, the partition from its first synthesis and the spine
from the synthesis of the allocation pipeline of section 2.1. Logic and flops are counted apart from buffers,
inverters and ties, because the size limit counts logic cells.

====================  =========  ================================================  ============  ==========
Unit                  Level      Contents                                          Logic and     Buffers,
                                                                                   flops         inverters
====================  =========  ================================================  ============  ==========
``lane_partition``    partition  eight lane positions, each with a spill select    23,317        4,419
                                 crossbar, write combining, one 256x64 record
                                 SRAM and the refill gather
``spill_ingress``     spine      spill port registers, beat staging for position   12,251        8,118
                                 conflicts, spill drive register with the page
                                 reload merge
``allocator``         spine      bucket table in flops, fill counter loop, warp    48,593        12,921
                                 slot free list, lane placement, victim pick,
                                 steer register
``refill_scheduler``  spine      ready queue, grant, read command sequencing,      4,404         1,223
                                 freeze, slot release
``refill_egress``     spine      refill output register and skid, quarter select   11,619        3,860
                                 for evicted beats
``overflow_engine``   spine      victim page writes and reloads, page free list    5,970         2,030
                                 and bucket chains in the 256x32 link SRAM
``ring_node``,        spine      control ring node, control and status registers,  752           207
``reset_sync``                   clock domain crossing, reset synchronizers
====================  =========  ================================================  ============  ==========

The partition has 27,736 cells against its estimate of 24,000. The spine has 83,590 logic cells and flops and
112,027 cells in all, 21,033 of them flops, with 74 cells at the top level (ties and one flop). Its first estimate
of 16,000 cells left out the 1,024-bit spill and refill stages of the plan (ingress, delay registers, staging,
drive, refill output register and skid), which alone hold about 18,900 flops. With the frozen RTL the spine
synthesized to 110,807 cells at 16 buckets, the smallest bucket count, so its estimate is corrected to 110,000
cells and the specification's size limit for the top to 220,000, twice the estimate. The first synthesis of the
allocation pipeline gave the spine 9,455 cells fewer than the frozen RTL. The allocator had lost 15,981 and the
spill ingress, which holds the key decode and two more delay registers, gained 5,186. The pass pick of section 2.1
(a tree per position) and the second slot select of A3 then added 10,480 cells to the allocator, so the spine has
1,220 cells more than with the frozen RTL. The spine is neither padded nor cut to meet its estimate.

The bucket count ``NUM_BUCKETS`` is a package parameter and the one sizing parameter of the block. The sizing rule
sets it once, after the first synthesis, to the value from 16 to 48 that brings the block nearest 112,000 cells.
The block has about 238,600 cells at 32 buckets and about 210,300 at 16, so ``NUM_BUCKETS`` is 16 (run record
First synthesis by unit and the bucket count, section 3). It scales the allocator only. A key maps to bucket
``key mod 16``, which is ``key[3:0]``, so every key has a bucket, and keys that share a bucket share refill
warps.

1.2 Slots and records
---------------------

The block holds 64 warp slots. A slot is one record address in all 32 record SRAMs, so slot ``s`` at lane
position ``k`` is record ``s`` of the SRAM of position ``k``. A record holds eight 32-bit registers as four 64-bit
words at word address ``{slot[5:0], pair[1:0]}``, with register 2p in bits 31:0 and register 2p+1 in bits 63:32
of word p. Every SRAM access reads or writes one register pair of one thread. Position ``k`` lives in partition
``k / 8`` at local position ``k mod 8``.

With 16 buckets at most 16 slots are open and partial at any time. The other 48 slots are complete and wait for
refill or are free, so the slots run out only while complete slots wait behind a stalled refill port. Eviction
therefore happens under refill backpressure.

2 Pipelines
===========

Edge n is the clock edge that ends cycle n - 1, counted from the cycle in which a beat is accepted or a slot is
granted (cycle 0). Every signal between the spine and a partition goes from a flop to a flop.

2.1 Spill and allocation
------------------------

The table follows the first beat of a warp that is accepted at the spill port in cycle 0, with no hold, no
position conflict and no reload.

====  ========================================  ==================================================
Edge  Data path (1,024 bits)                    Allocation
====  ========================================  ==================================================
1     ingress register in the south strip       ingress register for the bucket match of each
                                                lane, the mask and the register count
2     delay register 1                          A1 forms the count per bucket, the rank of each
                                                lane and the buckets present
3     delay register 2                          A2 runs the fill loop and loads the bucket result
                                                register
4     delay register 3                          A3 places each lane (lane vector)
5     staging register (even or odd beat)       A4 steers the next pass (steer register)
6     spine drive register                      drive register takes the steering of the pass
7     partition input register                  steering registered in the partition
8     crossbar register, 32 bits per position
9     first write chance at the SRAM
====  ========================================  ==================================================

The fill loop at A2 is the one path that pipelining cannot remove, because the next warp reads the fill that this
warp writes. A2 therefore does only the work that the next cycle needs for each bucket: the add ``sum = fill +
count``, the wrap test against 32, the pick of the one bucket that completes or opens a slot in the cycle (the
event pick), and the switch to the next free slot, which the free list registers ahead of time. Free slots are
handed out lowest first. The free list forms its next state both with and without a pop from its registers and the
release, and the pop, which comes late from the event pick, only selects between them. One event is allowed per
cycle, because the ready list takes one write and the free list one pop per cycle, and a warp with more events is
held at A2 for one cycle per extra event. A warp that opens a slot behind a page is also held for one cycle,
because its lanes past the wrap are placed from the page's thread count only in the next A2 cycle. The hold is
registered before it fans out to the upstream flops. The placement of lanes and the ready list write of a completed
slot are done in the cycle after A2, from registers that A2 loads. The victim pick runs beside A2 and is
registered, and an eviction issues from that register in the cycle after A2 (section 2.4).

The bucket of each lane is decoded between the spill port and the ingress register, which holds a 16-bit match
per lane (``key[3:0]`` decoded and ANDed with the mask). A1 then reads no fill. It gives the count of live lanes
of each bucket (0 to 32), the rank of each lane (the live lanes of its bucket below it) and the buckets present.
A1 and every A2 cycle of one warp use the A1 registers, so the next warp loads them only after the last A2 cycle
of this one (``first_load`` is never asserted with ``a2_go``).

Each A2 cycle loads the bucket result register and the A3 lane register, and A3 places in the next cycle the
lanes that this A2 cycle resolved. A held warp is thus placed over as many A3 cycles as it spent at A2, and a
register ``placed`` (32 bits) keeps A3 from placing a lane twice. A bucket resolved in one A2 cycle is masked in
the later A2 cycles of its warp, because the sum is formed again from the updated fill and would count the
bucket's lanes twice. The fill is kept as an 8-bit signed value f, because a slot opened behind a page starts
below zero for the lanes that the old slot already took. Lane L of bucket b has ``start = base[b] + rank[L]``
(6 bits, with base the low 5 bits of f). A2 selects the base of each lane's bucket by the A1 bucket, which is
stable through A2, into ``a3_lane_base``, so that A3 starts at the add. This hangs one more branch on each
``fill`` register, which is the only change that the fill loop sees. The lane is placed in the open slot
at position ``start mod 32`` when ``0 <= f + rank < 32``, which A3 reads from ``a3_low`` (f[7:5] is 0, no carry)
and ``a3_high`` (f[7:5] is all ones, carry). It is placed past the wrap in the new slot at the same position when
``32 <= f + rank < 64`` and b opened a slot without a page in that A2 cycle. Every other lane waits for a later
A3 cycle. Beside the bucket decode, A3 forms for each bucket whether a lane is placed and which slot it takes for
either carry of the add (``offer_low``, ``offer_high``, ``offer_slot_low``, ``offer_slot_high``), so that only a
2:1 select by the carry follows the add.

A4 steers one pass at a time from the lane vector (position and slot of each of the 32 lanes) into the
steer register. The lanes still to be sent in the current register pair are held in ``remaining``, which A3 loads
with the live lanes. For each position a binary tree over the 32 lanes, with the lower lanes on the left, picks the
lowest remaining lane on that position and carries its select and slot to the root. The same tree flags a second
remaining lane on the position, and the OR of these flags over all positions is ``steer_more``. The lane vector
keeps each lane's position as a one-hot group of eight positions and a one-hot place in the group (12 bits instead
of 5) for the pairwise compare of the trim. Each
group of eight positions reads its own copy of ``remaining`` (``leaf_remaining``, gated banks that load with it),
so that a lane's bit drives eight leaves rather than 32 leaves and the trim. With a binary position and one
``remaining``, a lane's bits fed 32 decoders and about 80 loads, and their buffers took 300 to 480 ps before the
first tree level (run 20 and the placements of this change). Each group also holds its own copy of every lane's
slot and of the lane's place in the group, zero for a lane of another group (``leaf_slot`` and ``leaf_place``, a
gated bank of 14 flops for each lane and group that loads with the lane). A leaf of the trees is then a 2-input AND
of the group's own flops, and the trees of one group share no wire with the other groups. With one slot register a
lane, each of the 192 slot nets reached all 32 trees, and the repair buffers of those nets met in one spot of the
steering, where the detailed routes of runs 26 and 27 stalled. With slot copies alone, the position nets still
reached all four groups, and their repair buffers met at the lane banks (run 28). The picked lanes leave ``remaining`` in the cycle
after the pick (``trim``), which takes the pairwise position compare of the lanes. The compare is registered
(``blocked_held``) in the pick cycle, in which neither ``remaining`` nor the lane vector changes, so the trim and
the copies load from flops. They take the live lanes whenever the lane vector is free or released, which includes
every A3 load, so that the A3 enable, which fans out to every lane, does not select them. After the last pass of a
pair ``remaining`` is loaded with the live lanes again. A pass start always lies between two picks, so a trim never
meets a pick. Each register pair is sent m times, m being the largest number of the warp's threads on one position,
and pass j steers the j-th thread of every position. A pass goes out as an even beat and its odd beat in
consecutive cycles, and the drive register takes the steer register with the even beat (``pass_start``). A4 picks
the next pass in the cycle after each pass start, so the steer register is full again when the next even beat is
loaded. Nothing from A4 crosses the spine within a cycle, because the steer register is in the allocator and the
drive register in the spill ingress (an ordinary flop-to-flop transfer).

Two threads of one warp on the same position are a position conflict. Lanes of different buckets give at most
16 threads on one position. A slot that starts at a page's thread count can add threads of the same bucket on a
position that the bucket's previous slot also takes. ``spill_ready`` is held low while the passes of a pair are
sent. A pass writes one 64-bit word per position, so one pair register per position is enough.

A4 counts the register pairs of the warp (``pair_count`` against ``lane_pairs``, which A3 loads from the register
count). The last pass of the last pair is picked with ``steer_last`` set, and the steer register then holds all
that this pass needs. The lane vector is released in the next cycle (``lane_done``, formed from the flops ``trim``
and ``steer_last``), because the pick tree leaves no time for the release and the A3 enable behind it (run 20,
-149.9 ps at ``lane_valid``). A3 of the next warp may load it in that same cycle, which is the cycle of the last
pass start when the passes flow. A4 steers the next warp's first pass in the cycle after, so back-to-back warps
leave the drive register without a gap. The last pass start and the end of its odd beat (``lane_release``) time the
slot push and the victim exclusion, as listed below.

The data path keeps level with allocation through delay registers 1 to 3 and the staging register. Every stage
added to allocation costs one 1,024-bit delay register. The ingress and the three delay registers load only while
the registered hold is low. The hold is raised by a pass with ``steer_more`` set, by a reload, by a warp that
stays at A2 for another cycle while the next first beat is in the ingress register or is accepted in that cycle
(``alloc_busy_next``), and while the staging register holds the first pair of a warp whose first pass will not be
in the steer register at the next edge. A warp at A2 or A3 that waits for the lane vector does not raise the hold
by itself. It waits for the passes of the warp ahead, whose later pairs can still be in delay registers 1 and 2,
and a hold would stop them for good. With the rule above a hold for the next first beat finds at least the two
beats of the warp at A2 between that beat and the last beat of the warp in the lane vector, so that warp's last
pair is already in delay register 3 and the staging register or further on. A pass start is not stopped by the
hold. Delay register 3 empties into the staging register whenever the staging register is free, also while the
hold is raised, and then stays empty until the hold falls. This is needed because the last pair of the warp ahead
is still in delay register 3 and the staging register when the hold of a warp at A2 arrives. If the hold stopped
that pass, the lane vector would never be released and the held warp could not leave A2. ``spill_ready`` comes
from a flop, so the ingress has a skid entry for the beat that arrives in the cycle in which ready falls.

The allocation registers are listed below with the stage that loads them. Widths are those of the RTL at
16 buckets, and the last column gives the flops that each adds to the frozen RTL.

================================================  =================  =====  =====================  ======
Register                                          Unit               Bits   Loaded                 Added
================================================  =================  =====  =====================  ======
``first_lane_match`` (16 per lane, replaces the   ``spill_ingress``  512    first beat accepted    +384
used key bits ``key[3:0]``)
``a1_count`` (6 per bucket, replaces the 8-bit    ``allocator``      96     A1 (``first_load``)    -32
``sum``)
``a3_slot`` (6), ``a3_low``, ``a3_high`` per      ``allocator``      128    every A2 cycle         +128
bucket
``a3_opener`` (bucket that opens a slot without   ``allocator``      16     every A2 cycle         +16
a page)
``a3_wrap_low``, ``a3_wrap_high`` (f[7:5] of the  ``allocator``      2      every A2 cycle         +2
event bucket is 1, or 0)
``a3_new_slot`` (free list head)                  ``allocator``      6      every A2 cycle         +6
``a3_list_write``, ``a3_list_slot``,              ``allocator``      16     every A2 cycle         +16
``a3_list_bucket``, ``a3_list_regs``
``a3_pairs`` (register pairs of the warp less 1)  ``allocator``      2      every A2 cycle         +2
``a2_starved``                                    ``allocator``      1      every A2 cycle         +1
``a3_lane_base`` (5), ``a3_bucket`` (6),          ``allocator``      544    every A2 cycle         +544
``a3_rank`` (5) per lane, ``a3_mask``
``fill_base`` (copy of ``fill[4:0]`` per bucket)  ``allocator``      80     with ``fill``          +80
``a3_valid``, ``a3_last``                         ``allocator``      2      A2 and A3              +2
``a3_present``                                    ``allocator``      16     last A2 cycle          +16
``placed`` (moved from A2)                        ``allocator``      32     A3                     0
lane vector (``lane_group``, ``lane_local``)      ``alloc_steer``    384    A3 (``place``)         +224
``leaf_slot``, ``leaf_place`` (slot and place     ``alloc_steer``    1,792  A3 (``place``)         +1,600
in the group of each lane, one copy for each
group of eight positions)
``steer_sel`` (160), ``steer_slot`` (192),        ``alloc_steer``    385    A4 (``steer_go``)      +385
``steer_valid_mask`` (32), ``steer_more``
``steer_valid``, ``steer_last``                   ``alloc_steer``    2      A4 and pass start      +2
``lane_pairs``, ``pair_count``                    ``alloc_steer``    4      A3 and A4              +4
``remaining`` (moved from pass start), ``trim``   ``alloc_steer``    33     A3 and after each A4   +1
``leaf_remaining`` (copy of ``remaining`` for     ``alloc_steer``    128    A3 and after each A4   +128
each group of eight positions)
``blocked_held`` (blocked lanes of the pick)      ``alloc_steer``    32     every cycle            +32
``pass_end_ptr``                                  ``allocator``      7      A4 (``steer_go``)      +7
``steer_present``                                 ``allocator``      16     A4 (``steer_go``)      +16
``recent_present[3]`` (fourth entry)              ``allocator``      16     every cycle            +16
``victim`` (16), ``victim_any``,                  ``allocator``      38     every cycle            +38
``victim_index``, ``victim_slot``,
``victim_regs``, ``victim_count``
``head_wait``, ``head_fresh``, ``alloc_rst``      ``allocator``      3      every cycle            +3
allocation in all                                                                                  +2,021
================================================  =================  =====  =====================  ======

The control registers in the table (``a3_valid``, ``a3_last``, ``a3_list_write``, ``a2_starved``, ``placed``,
``steer_valid``, ``steer_more``, ``steer_last``, ``pair_count``, ``remaining``, ``trim``, ``steer_present``,
``recent_present``, ``victim``, ``victim_any``, ``head_wait``, ``head_fresh``) are cleared by reset. The slot and
register count of each open slot (``open_slot``, ``open_regs``) and the open order of the victim pick are not
reset, because they are read only for buckets that have opened a slot since the reset, and every opening writes
them. This keeps 264 flops off the reset tree, whose buffers took 82 ps of the clock in run 20. A warp's first pick
follows the load of its live lanes, so the first warp after a reset is steered from its first pass. The register
count of a completed slot travels in ``a3_list_regs``, and ``a3_pairs`` carries the warp's pair count to A4. The
match register is named ``first_lane_match`` because ``first_match`` is a SystemVerilog keyword.

Registers with a late load enable are gated banks (``spill_bank``), so that the enable drives a clock gate
rather than the select of every flop. These are the A1 lane fields and counts (``first_load``), every register
that A2 loads for A3 (``a2_go``), and the ready list's head, its select of the entry behind the head and the
pushed entry (``list_read``). In a placement with plain enables ``a2_go`` reached about 270 flops through 500 ps
of buffers. The lane base select of A2 reads ``fill_base``, a copy of the low fill bits in a bank that loads with
every write of ``fill``, so that its 32 lane selects per bit stay off the fill loop and the A2 hold, whose paths
ran through a buffer of 29 loads on ``fill`` in run 20.

The allocator takes the reset one cycle after the rest of the spine, from a flop of its own (``alloc_rst``), so
that its reset flops hang on a tree inside its region rather than on the spine-wide one (run 20: -81.9 ps from the
reset synchronizer into ``open_regs``). While it is still in reset it holds ``port_stop`` and stays idle, so no
first beat is accepted and no request leaves it.

A3 places when the lane vector is free or is released in the same cycle, and A2 runs when A3 is empty or places
in the same cycle. The lane vector is valid (``lane_valid``) from the last A3 cycle of a warp through the cycle
of its ``lane_done``, and A4 steers whenever the lane vector is valid and the steer register is empty. ``a3_go``
is thus formed from four flops (``a3_valid``, ``lane_valid``, ``trim`` and ``steer_last``), and the A2 enable
does not wait for the pass control of the spill ingress.

The data path gains delay registers 2 and 3 in ``spill_ingress``, each loaded when the hold is low: 1,024 data bits
plus valid, last pair and register number, 1,029 flops each and 2,058 together. With the allocation registers and
the reload slot copy of the drive stage (6 flops) the spine gains about 3,580 flops. Synthesis gives 3,513, from
17,520 to 21,033 flops, of which 20,934 are on ``clk``. That is more than the 64 spine scan chains hold at 300
flops each (19,200), so the spine had 70 chains. The registered victim pick and the fan-out copies of section 2.4
bring the spine to 21,438 flops on ``clk``, and the steering's copies and the ring reset synchronizer of
section 4 to 23,040, so it has 78 chains (section 5).

Run 14 placed the top with this pipeline (timing-driven placement with placement parasitics, SS, ideal clocks,
30 ps of uncertainty and a 5% derate), so a path must arrive by about 842 ps after setup. The first estimates,
at 20 ps per gate level and 130 ps per spine crossing, were far too low inside the allocator. Its worst A4 path
had 471 ps in the synthesized netlist and 1,344 ps placed, because every lane signal fanned out to 32 positions
twice, through the blocked lanes and through the picked ones, across a block of about 50,000 cells. The present
RTL was placed with the same flow and settings, and with the partition views of run 15, in a build of its own.
The table gives for each stage the worst slack of its endpoints in run 14, in the synthesized netlist at SS
without wires (before and after the change of A3 and A4) and in that placement. All figures are slack in ps.

=============  ================================================================  =======  ==============  ======
Stage          Worst path                                                        Run 14   Netlist         Placed
=============  ================================================================  =======  ==============  ======
A1             ``first_lane_match`` fan-out, rank compare, carry-save tree,      +36.6    +311.7, +268.7  +83.1
               5-bit add into ``a1_count`` and the A1 lane register
A2 loop        ``fill`` through the add, wrap tests, event pick and update       -84.0    +68.1, +75.2    -44.6
               select (logic unchanged)
A2 hold        ``fill`` through the done tree, ``alloc_busy_next`` across the    -93.7    +132.1, +194.5  +7.9
               spine into ``hold``
A2 enable      ``a3_valid`` and ``lane_valid`` to ``a3_go`` and its fan-out      -188.8   +213.5, +488.8  >300
               (``lane_done`` no longer crosses the spine)
A2 base        A1 bucket decode and ``fill`` select into ``a3_lane_base``        none     none, +435.0    +217.7
A3             bucket decode, select of the per-bucket offers, carry select      -320.6   +283.4, +439.9  +205.5
               into the lane vector
A3 enable      the same through ``place`` into the lane vector clock gates and   -190.8   +218.0, +403.3  +188.3
               ``placed``
A3 victim      eligibility, oldest pick, ready list write pointer into           -132.6   -42.9, +13.9    -64.7
               ``lane_end_ptr`` and the ready list
A4             ``remaining`` and the position decode through the tree of each    -502.3   +399.6, +383.3  +88.0
               position into the steer register
A4 more        the tree flags of all positions into ``steer_more`` and           -130.3   +392.5, +383.7  +100.9
               ``steer_last``
drive          steer register up the spine into ``part_spill_sel`` and           -317.6   +494.5, +476.8  +104.0
               ``part_spill_slot``, the reload slot from its copy
=============  ================================================================  =======  ==============  ======

A3 and A4 now meet the clock with about 200 and 90 ps to spare. A4 crosses from lanes to positions once instead of
twice, and its first operand is a register rather than the select of ``steer_first``. The worst placed paths of
the allocator are now the victim pick into the ready list pointers (-64.7 ps), the fill loop (-44.6 ps) and the
eviction request (-28.8 ps), none of which this change touches. The placement has 170 failing endpoints in the
allocator against 1,020 in run 14 (setup WNS -82.8 ps on a scan output port, TNS -5.0 ns).

Each case that A2 handles in the frozen RTL is kept or re-timed by the added stages as listed below. Cycle
counts are from the acceptance of the warp's last beat (L) for a warp without a position conflict.

======================  ==================================================================  ==================
Case                    Rule                                                                Timing
======================  ==================================================================  ==================
warp with extra events  A2 repeats one cycle per extra event and loads the bucket result    one cycle per
                        register each time, A3 follows one cycle behind, and the delay      extra event, as
                        registers stop with the ingress on the registered hold              before
victim exclusion        a slot does not qualify while its bucket is in ``a1_present`` (A1   through L+8 (L+6
                        and A2), ``a3_present`` (A3), ``lane_present`` (lane vector),       before), one more
                        ``steer_present`` (a pass in the steer register) or one of four     for an odd warp
                        ``recent_present`` entries, the first loaded at the last pass
                        start
eviction request        ``a2_starved`` and the victim pick are registered in the A2 cycle   one cycle after
                        in which the event bucket needs a slot and none is free, and the    the A2 cycle
                        eviction issues from them in the next cycle unless a slot is free
                        by then
hold for an eviction    the event of a bucket with ``evicting`` set is masked at A2, and    as before
                        ``evicting`` is set with the victim's close in one cycle, so no A2
                        sees the victim closed but not evicting
drain through A2        ``drain_close`` waits until the ingress and delay registers 1 to 3  up to 2 cycles
                        are empty and no warp is at A1 to A3                                later start
reload merge            the L1 beats are still merged into the drive register, and a pass   as before
                        kept in the steer register waits until the reload leaves it
slot push               ``lane_end_ptr`` is loaded in the last A3 cycle, ``pass_end_ptr``   ready at L+7 (L+5
                        at each pick of the warp and ``done_ptr`` at ``lane_release``, and  before)
                        ``quiet`` also needs ``a3_valid``, ``steer_valid`` and
                        ``lane_release`` low, so a slot is pushed when the last beat
                        written to it reaches the partition input registers
======================  ==================================================================  ==================

The victim exclusion still ends in the third cycle after the final odd beat is in the drive register, and it is
judged in the A2 cycle, one cycle ahead of the issue, so the reads of an eviction reach a partition after that
beat's writes, as in the frozen RTL. Without ``pass_end_ptr``
the next warp's pointer would reach ``done_ptr`` too early, because its A3 can end before the last pass of the
warp ahead has started. The next warp reaches A3 only after the last pick of this one, so every pick of a warp
may load ``pass_end_ptr``, and ``lane_done`` stays off its enable. The same holds for ``steer_present``. Before a
warp's last pass its buckets are in ``lane_present`` as well, so the exclusion reads ``steer_present`` for any pass
in the steer register, without ``steer_last``, which keeps the pick tree off the victim pick, and an assertion
checks that ``lane_present`` equals ``steer_present`` then. The refill pipeline is unchanged, so grant to first
beat stays at 6 cycles.

The read pipeline model is unchanged, since the partition sees the same beats and steering. The slot protocol
model takes allocation and placement in one rule. It is split into an allocation rule, which updates the bucket
table and counts the warp's writes as in flight, and a placement rule, which sends those writes and the ready
marks in order, so that eviction, drain and ready marks are checked against a warp that is allocated and not yet
placed. The reference model is not timed and its functions stay. It does not model the exclusion window, which
is now two cycles longer from the last beat, so the directed cases are run again against the new pipeline. The
testbench's ready delay becomes 7 cycles, and the interface specification's ready cycle (sections 4.4 and 9.1) and
the edge of the partition input register (section 10) move by two cycles. The spill throughput, the refill
throughput and the latency figure of section 2.3 do not change.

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
6     refill output register in the south strip, first beat at the port
====  ======================================================================

A slot is granted when it is at the head of the ready queue, ``CONTROL.enable`` is 1, no eviction is pending or
has beats still to arrive, and the read command for the last pair of the previous warp has been issued. Pair
commands follow the read rule of the Repacking Crossbar Interface Specification, section 10, also across warps.
The rule looks at the freeze in the command's own cycle and the cycle before, so that a freeze toggling every
other cycle cannot bring a third pair into the two-entry read buffer.

``refill_ready`` is registered in the south strip and drives the freeze. A freeze at the partition pins in cycle
f stops new partition beats from cycle f + 2, and a freeze at the spine output in cycle c stops beats at the
egress from cycle c + 3. Up to four beats therefore arrive after ``refill_ready`` falls, and the output register
and three skid entries hold them. Each position has a second read buffer entry because the SRAM output does not
hold its data.

A slot is released when its last beat reaches the egress, which is after the SRAM of every partition has
captured the slot's last read. The egress can read up to three short refill warps ahead of ``refill_ready``, and
their slots are released while ``refill_ready`` is low.

Eviction reads share this path. The freeze paces them to one partition per cycle, and the quarter select beside
the output register passes the 256 bits of partition p as page beat (r, p) to the overflow engine through a page
register of its own. An eviction takes about 11 cycles per register pair. Evictions go ahead of refills, so no
refill is granted while an eviction is pending or has beats still to arrive.

An eviction that waits while ``refill_ready`` stalls a refill behind a freeze interrupts that refill. The egress
cuts the refill, and the beats not yet in the output slice are dropped as they drain out of the partitions. The
eviction then runs, and the refill resumes by reading again from the pair of its first missing beat. The refill
port sees its beats in order, with no gap other than ``refill_valid`` low. A stalled SM therefore never blocks
the eviction that frees a slot.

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

From a grant in cycle 0 the first refill beat is at the port in cycle 6. A completed slot becomes ready 7 cycles
after the last beat of its completing spill is accepted (8 cycles when that spill has an odd number of beats,
because its last pair ends with the padding beat), two cycles later than with the frozen RTL's shorter
allocation, while the grant-to-beat latency and both rates stay as they were. The planned figures are compared
with their limits below.

==============================================  =======  =====
Figure                                          Planned  Limit
==============================================  =======  =====
spill cycles per 8-register warp                8        8
refill cycles per 8-register warp               8        8
refill latency in cycles, grant to first beat   6        7
==============================================  =======  =====

2.4 Overflow and reload
-----------------------

When a bucket must open a slot and none is free, the overflow engine evicts the oldest partial slot to L1 as a
page. With no page free within ``PAGE_LIMIT``, the slot is queued for refill as a partial warp instead. A bucket
whose slot went to a page starts its next slot at the page's thread count, and the page is reloaded into the
positions below that count behind the opening warp. The head page of the bucket is claimed when the new slot opens.

The victim is the oldest open slot that is not complete, excluding slots that are reloading, slots whose bucket has
lanes in a warp at A1 to A3 or in the lane vector, and slots written by a final pass whose odd beat entered the
drive register less than three cycles ago (so that no spill to it is in flight). The victim is picked in the A2
cycle that finds no free slot and is registered with its bucket, slot, register count and thread count. The
eviction issues from that register in the next cycle, unless a slot is free by then, and the victim's close and
``evicting`` are set together. While a warp waits at A2 no exclusion starts and no eligible bucket's state changes,
so the registered victim still qualifies when it is evicted, which an assertion checks in every bench run. It may
no longer be the oldest, when an older slot's exclusion ends at the edge between pick and issue. A slot released in
the issue cycle itself is taken by A2 while the eviction goes ahead, which costs one page write and reload but
loses and reorders nothing. With the pick and the issue in one cycle (run 20), the issue fanned out to every
bucket's fill, the ready list and the eviction request at -156.9 ps. The allocator never evicts a bucket whose page
still waits to be reloaded, so the chain of each bucket holds at most one page, which keeps the order of the
bucket. A bucket holds its warps while its own eviction awaits acceptance by the overflow engine, and a closed slot
waits in the ready queue behind an older reloading slot of its bucket. The reloading bit of the ready list's head
is looked up in a register, and a head that has just changed is not read in that cycle. A slot is marked reloading
while it is free, or as a drain writes it to the list, so the registered bit is stale only after a clear, which the
read compares with the finished reload. For a lone completing warp the slot is the head two cycles before its seal
opens, so its ready cycle does not move (the bench's ready cycle checks pass). Two slots queued in one cycle leave
the list two cycles apart rather than one. An assertion checks in every bench run that no reloading head is read.

The reload bypasses ingress and staging. The four L1 beats of a register are merged into the spill drive register,
and each partition gets its own pass as its beat arrives, so a pair takes four passes. ``spill_ready`` is low only
while the reload writes its page (Repacking Crossbar Interface Specification, section 5.2). Through staging, a warp
held at A2 for a free slot would sit ahead of the reload data, and a reloading slot at the head of the ready queue
would block every refill, which is a deadlock.

The link SRAM holds one entry per page (next page, thread count, register count). The page free list and the
bucket chains are linked lists through it, with their heads and tails in flops. Reset leaves the SRAM contents as
they are, so after reset the free list starts as a counter of never-used pages up to ``PAGE_LIMIT`` and links
only pages freed since then.

2.5 Drain and enable
--------------------

A drain acts through A2 and closes every bucket in one cycle, once the ingress and delay registers are empty and
no warp is at A1 to A3. A warp whose first beat was accepted takes its
remaining beats, and no new first beat is accepted until drain busy falls. Holding ``spill_ready`` low inside a
warp would deadlock the drain, because the slot of that warp has a spill in flight and is never queued. The
warps included in the drain are those whose first beat was accepted before the reply to the drain write leaves
``ring_out``.

``CONTROL.enable`` at 0 follows the same rule at the spill port. It gates refill grants but not evictions, and a
refill in progress completes. The rules seen at the ports are given in the Repacking Crossbar Interface
Specification, section 5.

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
``ring_clk``  200 MHz (5.0 ns)     100 MHz (10 ns)   west channel   asynchronous to ``clk``
============  ===================  ================  =============  ==========================

The timing conditions apply at both levels, and the port budgets at the ports of ``repack``.

==========================================  =============================================
Item                                        Value
==========================================  =============================================
setup corner                                SS, 0.63 V, 100 C
hold corners                                SS and FF
on-chip variation                           5% (0.95 early, 1.05 late), 10% on SRAMs
clock uncertainty                           30 ps setup, 8 ps hold
spill and refill port delay                 330 ps outside the block, input and output
overflow port delay                         450 ps outside the block, input and output
ring port delay                             2.0 ns outside the block, input and output
scan port delay                             40% of the period, input and output
crossing between ``ring_clk`` and ``clk``   0.909 ns at most
SLVT cells                                  28% of cells at most
==========================================  =============================================

The SRAM derate is doubled because their models have only a typical view. The block has two modes.

=========  ========================================  ===========  =============  ==========================
Mode       Clocks                                    ``scan_en``  ``test_mode``  Resets
=========  ========================================  ===========  =============  ==========================
``func``   ``clk`` 1.1 GHz, ``ring_clk`` 200 MHz     0            0              through the synchronizers
``shift``  both at 100 MHz                           1            1              straight from the pins
=========  ========================================  ===========  =============  ==========================

Configuration crosses from ``ring_clk`` to ``clk``, and status back, through a four-phase level handshake with
held data, synchronized by ``sync_cell`` instances. These are the only paths between the two clocks. The
``clk`` side also synchronizes the ``ring_rst_n`` pin and serves a request only while it reads high, because the
ring side drops its request only at the second ``ring_clk`` edge after the pin falls, and a request that a ring
reset voids must not be applied after a ``clk`` reset that ends first.

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Each clears a two-flop
synchronizer in its own clock at the next edge, so the outputs of the domain fall at the second edge after the
pin falls, and the internal reset is released at the second edge after the pin rises. It acts synchronously
because every flop is a scan flop without an asynchronous reset. The spine sends ``rst`` to each partition from
a flop of its own, and the partition registers it at its edge. With ``test_mode`` at 1 the synchronizers are
bypassed and the resets come straight from the pins. The minimum lengths and the effect of each reset are given
in the Repacking Crossbar Interface Specification, section 8.

5 Test
======

Every flop is a scan flop. Clock gates (``clock_gate``, an ICG cell with its test enable on ``scan_en``) cover
every register bank that has an enable. The scan chains are arranged as follows.

============  ========  =============  ==================================================  ==========================
Chains        Number    Clock          Scan ports                                          Flops
============  ========  =============  ==================================================  ==========================
partition p   16 each   ``clk``        ``scan_in[16p+15:16p]``, ``scan_out[16p+15:16p]``   about 241 per chain
spine         78        ``clk``        ``scan_in[141:64]``, ``scan_out[141:64]``           23,040, about 296 a chain
ring          1         ``ring_clk``   ``scan_in[142]``, ``scan_out[142]``                 99
total         143
============  ========  =============  ==================================================  ==========================

A chain holds at most 300 flops, never mixes clocks and never ends on the first stage of a synchronizer. The 78
spine chains hold up to 23,400 flops. The spine has 23,040 flops on ``clk`` at 16 buckets with the allocation
pipeline and the steering's copies of section 2.1, the registered victim pick of section 2.4 and the ring reset
synchronizer of section 4, which leaves 360 flops of room. The lane banks of A1 and A3 still carry the two upper bits
of the 6-bit bucket number, which are always 0 at 16 buckets (128 flops). The 64 chains of the frozen RTL (19,200 flops) could not
hold them, and 68 chains, planned from the estimate of section 2.1, would hold 20,400. The count is set in the
package (``SPINE_SCAN_CHAINS``), and the port widths follow it.

The RTL ties ``scan_out`` to 0. The flow swaps every flop for its scan twin after the floorplan, with each scan
flop taking its own output on its scan input, and stitches the chains after global placement. The flops of
each clock are ordered along horizontal bands 8 um high, left to right and right to left in turn, and the order
is cut into equal chains, so that a chain covers one compact area. A chain that would end on the first stage of
a synchronizer ends one flop earlier. The scan flop (SDFH) drives only its inverted output, so every chain
inverts at each stage.

6 Floorplan
===========

The floorplan follows the data flow. Spill and refill enter at the south edge beside the register file, run up a
north-south spine and reach four partitions, two on each side. Both outlines are derived from the synthesized
area.

6.1 Partition
-------------

The partition is sized for 50% utilization, counting standard cells and SRAMs over the core area. Its long side
runs along the spine and is set by one column of four SRAMs.

===============  ===============  ====================================================================
Quantity         Value            Basis
===============  ===============  ====================================================================
standard cells   3,653 um2        27,736 cells at synthesis
with growth      4,750 um2        +30% for scan flops, repair and the clock tree
SRAMs            5,618 um2        8 x 16.72 x 42.00 um
core area        20,736 um2       (4,750 + 5,618) / 0.50
core             116.64 x 176.04  20,533 um2, long side over the column of four SRAMs (168 um)
outline          120.96 x 180.36  2.16 um margin, 1.49:1, width a multiple of 1.728 um
===============  ===============  ====================================================================

The width is a multiple of 1.728 um, the common multiple of the site and vertical track pitches, so the mirrored
placement stays on track. The placed partition has 29,091 cells and a utilization of 46.4% (cells and SRAMs).

The eight SRAMs stand in two columns of four against the east edge of the master, in R0 with their pins facing
west, with a 10 um channel between the columns and a 2 um halo. Position k sits in row k / 2 (south first) of
column k mod 2. The SRAMs block only M1 to M4, so the pins of the east column leave through the channel and over
the west column on M5 and M6. The columns with the channel and halo take about 45 um of the core, which leaves
about 71 um of rows toward the spine.

Every one of the 1,425 signal pins is on the west edge, which faces the spine in every placement. The pins span
the SRAM column (168 um) and alternate between the horizontal layers M4 and M6 (M3 and M5 run vertically), which
uses about one track in five on M4 and one in four on M6. The pins are grouped in one band per SRAM row. A band
holds the spill data of eight bits (ordered by bit and then lane), the steering and refill data of the row's two
positions. The shared command pins sit between the second and third bands, with ``clk`` at mid-height.

Every partition port runs from a spine flop to a partition flop. Of the 879 ps left of the period after the setup
uncertainty, the spine takes 600 ps for its clock to output and the wire, and the partition keeps 279 ps for its
pin buffer, its edge wire and setup. ``spill_valid`` is the exception. It also enables the clock gate of the
partition's input register, which is clocked ahead of the flops by the tree below it, so the spine delivers it
within 450 ps.

6.2 Top level
-------------

The partitions sit two on each side of the spine. The west pair is mirrored about the vertical axis, so one pin
order serves all four and each spill bit crosses the spine at one height. A strip along the south edge holds the
spill ingress and the refill output register under their pins, and the link SRAM sits on the spine axis against
the north edge, under the overflow pins.

The spine units are placed along their data flow, as listed below. The spill data enters at the south edge and
rises once through the spine. The allocator sits in one region on the channel between the pairs, because its fill
loop is the one path that cannot be pipelined and its steering must reach both pairs. The steering drive registers
are placed by the global placer between the allocator's steer register and the partition pins that they drive, so
nothing goes down to the south strip and back up. The regions are made after the scan swap
(flow/repack/unit_regions.tcl), and every other cell is placed freely. The allocator's region keeps 14 um from the
partitions' spine edges (``ALLOCATOR_INSET``). With the region across the full spine width, the global placer packed
the steering at 24 to 31 cell pins per um2 within 10 um of the west partitions' pins, and detailed routing of runs
22 and 24 could not clear the markers there, while the same density in the middle of the spine routed in run 12.
With the inset that strip holds 2 to 17 pins per um2, and the pins' escape wires cross it to the logic (runs/25).
Padding the steering cells two sites apart (run 24) changed neither the pins per 10 um bin nor the global route.

======================================  ==========================================  =================================
Unit or registers                       Region                                      Reason
======================================  ==========================================  =================================
spill ingress, refill egress            south strip and the spine above it (free)   under the spill and refill pins
allocator (A1 to A4)                    spine width less 14 um on each side by      loop nets kept short, one hop to
                                        130 um, centred on the channel between the  the steering of either pair, the
                                        pairs                                       pins' escape strips left clear
steering drive registers                free, between the allocator and the         the global placer sets them on
                                        partition pins that they drive              the line from steer register to pin
overflow engine                         north 60 um of the spine                    under the overflow pins, beside
                                                                                    the link SRAM
======================================  ==========================================  =================================

The spine width is set by the wires that cross its middle, not by its cells. The spine synthesizes to 18,250 um2,
19,600 um2 with scan flops and about 22,500 um2 with port buffers and repair, which needs 45,000 um2 of rows at 50%
and a width of 102 um. On that width (run 10), 4,777 nets crossed the spine's mid-height, 2,323 of them the
allocator's own, and global routing did not converge. The spine is therefore 140 um wide, which gives those nets
4,777 / (64.2 x 0.55) = 135 um at 55% use of the vertical tracks tabled below, and leaves the cells at about 30%.

The width also carries the vertical signals at the south end of the spine, where the spill bus rises to all four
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

M3, M5 and M7 give 64.2 vertical tracks per um. At 55% track use the 3,000 signals need
3,000 / (64.2 x 0.55) = 85 um at the south end, which the 140 um spine clears.

The south pins take the central 170 um of the south edge, which is 10,900 tracks on three layers, so a pin uses
about one track in five. The 15 um of pins beside the spine on each side carry about 205 signals, and these turn
into the spine inside the south strip on M4 and M6 (36.5 tracks per um). At 55% use this needs
205 / (36.5 x 0.55) = 10.2 um, and the strip is 30 um high. On the 102 um spine of run 10 this was 464 signals and
23.1 um.

The partitions block M1 to M6, so the west and east pins reach the spine through the horizontal channel between
the south and north pairs. The channel is 10 um, and its M4 and M6 carry 365 tracks on each side. The west
channel holds the ring's 36 pins and the scan ports of the west partitions' chains (0 to 31, 64 pins), 27% of its
tracks; the east channel holds the other 224 test signals, 61%. With every scan port in the east channel, a west
partition's ``scan_out`` crossed the spine and missed its output budget by 97.5 ps at placement; from the west
channel the placement's worst path is -76.7 ps (runs/25). The core is inset by 1.08 um on every side. The die follows
from these sizes.

===============  =============================================  =========
Direction        Sum (um)                                       Total
===============  =============================================  =========
west to east     1.08 + 120.96 + 140.00 + 120.96 + 1.08          384.08 um
south to north   1.08 + 30.00 + 180.36 + 10.00 + 180.36 + 1.08   402.88 um
===============  =============================================  =========

The height is trimmed to 402.84 um so that the core holds a whole number of rows (1,484).

6.3 Pins
--------

The pins are placed on the edges that face their source.

==========  ======================================  ======  ===========  ========================================
Edge        Ports                                   Pins    Layers       Placement
==========  ======================================  ======  ===========  ========================================
south       spill, refill, ``clk``, ``rst_n``       2,322   M3, M5, M7   central 170 um, ``clk`` at the centre
north       overflow                                544     M3, M5, M7   above the spine, 4 um from its edges
west        ring, ``scan_in`` and ``scan_out`` of   100     M4, M6       in the horizontal channel
            chains 0 to 31 (the west partitions)
east        ``scan_en``, ``test_mode``,             224     M4, M6       in the horizontal channel
            ``scan_in``, ``scan_out`` of chains
            32 to 142
partition   every partition port                    1,425   M4, M6       west edge of the master, clock pin at
                                                                         mid-height
==========  ======================================  ======  ===========  ========================================

6.4 Routing layers
------------------

The routing layers are split between the levels as follows.

===================  ===============  ==============================================
Level                Signal routing   Power
===================  ===============  ==============================================
``lane_partition``   M1 to M6         grid up to M6, supply pins on M6
``repack``           M1 to M7         M8 and M9, supply pins on M9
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

Both levels build their trees in the same steps, listed below in the order in which the clock passes them.

=====  =====================================  ==============================================================
Level  Element                                Cell and rule
=====  =====================================  ==============================================================
1      root buffer at the clock pin           BUFx16f, placed by the tree builder
2      trunk and branches (H-tree)            BUFx16f, at most 100 um of wire per buffer
3      balance chains                         BUFx2 ahead of a gate's clock pin or of the root buffer of a
                                              gate-free register tree, one cell per 20 to 25 ps at SS
4      clock gates                            ICGx5 (the RTL's ICGx1 resized), one clone for each 40 um
                                              slice of a bank that spreads wider
5      subtree below each gate                BUFx16f leaf buffers, clusters chosen by the tree builder
6      sinks                                  SDFHx1 clock pins, SRAM clock pins behind a leaf buffer each
=====  =====================================  ==============================================================

The tree builder balances the gated subtrees with delay buffers from its own estimate, which left the gated banks
of the partition up to 100 ps apart at SS (run 09), and delayed the top's registers to 618 ps on average with
98 delay buffers (run 11). Those delay buffers are therefore removed after the tree is built, and
flow/clock_balance.tcl measures the latest sink of every group (the subtree of a gate, or a gate-free register
tree) at SS with placement parasitics and delays each group by a chain ahead of its input until its latest sink
is within one cell of the latest sink of the level. A chain cell is counted at 25 ps and a group takes 80% of the
cells that its shortfall asks for in each pass, so the chains approach the target from below. The SRAMs are
clocked 30 ps ahead of the registers that write them, so that their input hold is met without delay cells. The
level's insertion delay is then that of its slowest gated subtree, and the skew is what remains within the
groups.

At the top the partitions' clock pins are held out of the tree builder. After the tree, each partition is fed from
the ``clk`` port by a chain of its own, one SLVT BUFx16f every 80 um up the spine and across to its pin and one
more beside the pin, with delay buffers ahead of the pin that put the middle of the partition's own tree (the clock
tree path arcs of its slow view, earliest to latest register) on the middle of the top's register arrivals. The
skew over both is then the wider of the two spans (the partition's own is 81 ps) plus what the delay steps leave.
The delays are set after the root buffer below, one BUFx4 step of about 28 ps at a time for the four partitions
together, each buffer placed in the spine beside the pin and legalized before the step is measured, and a buffer
that takes a partition further from the target comes out again. Where the top's flops spread too far for both spans
to fit, the target is the middle of the window that keeps the skew within 100 ps and the partitions' latest
register within 595 ps. Run 23 set them on the mean arrival, before the root buffer and from one measured step, and
its skew came to 121.9 ps (runs/24).

The top's tree is balanced by branches rather than by whole subtrees. Its register tree and its wide gated banks
spread their own sinks over up to 200 ps, so a group is the highest gate or buffer whose sinks lie within 40 ps,
and a sink that sits beside wider branches is delayed on its own clock pin. Each group takes its chain step from
what its last cells added (about 21 ps at SS where a chain sits alone, up to 40 ps in the dense south strip), and
cells come out again where a group passed the target. Gate groups still later than 520 ps after the tree builder
can take their clock from SLVT rails laid from the ``clk`` pin along the south strip and up the spine, a buffer
every 40 um. A branch below a gate never moves to a rail on its own: its gate would go with it and then come 300 ps
ahead of its flops, which cost the gate's enable 111.6 ps of setup in run 24. Clock wires are estimated at 26
ohm/um and 0.172 fF/um, which put every clock pin of run 12's routed top within 12 ps of its extracted arrival on
average.

The table gives the top's levels as built in run 20, with the delay of each at SS on the estimate, for a gated
register of the south strip and for a register of the tree builder's register tree.

======================================  ============================  ==========  ===================
Level                                   Cell                          Fan-out     Delay at SS
======================================  ============================  ==========  ===================
``clk`` port net                        (driving cell BUFx4)          6           67 to 82 ps
root buffer                             BUFx12f (SLVT)                2           28 to 31 ps
macro tree, three levels                BUFx16f                       4 to 13     200 to 250 ps
register tree root, two levels          BUFx16f                       1 to 4      80 ps
balance chains                          BUFx2                         1           17 to 25 ps a cell
clock gates                             ICGx5                         1 to 8      21 to 27 ps
subtree below a gate, two levels        BUFx16f                       2 to 19     24 to 52 ps a level
register tree, three levels             BUFx16f                       4 to 21     24 to 53 ps a level
partition chains, five or six stages    BUFx16f (SLVT)                1           about 55 ps a stage
======================================  ============================  ==========  ===================

On that estimate the tree of run 20 puts the top's registers at 491 to 554 ps and the partitions' clock pins at
309 to 328 ps, the north pair without a delay buffer. The partition pins therefore miss their 245 ps budget by
up to 83 ps, while every sink is within 595 ps (576.5 ps) and the skew within 100 ps (94.7 ps), which the
partition's own insertion of 264 ps at most (its slow view) leaves room for. The chain to the north pair covers
382 um at about 0.7 ps/um with the port net's 67 to 82 ps included. The port net alone drives six loads from the
constraints' driving cell (BUFx4). A BUFx24 (SLVT) beside the pin now drives the trunk, the rails and the
partition chains. It goes in before the slew repair and the balance, so that both see the trunk as it stays, and
the constraints are read again once the partition delays are set. Put in after the balance (runs/23 and runs/24),
its net was split by the slew repair that followed, and the balanced flops spread apart again.

The hold repair of the tree step may use the kit's HB delay cells, which the platform's list bars elsewhere. A
BUFx2 chain keeps about 45% of its SS delay at FF while wire-heavy tree stages keep nearly all of theirs, so groups
balanced at SS drift apart at FF, and the input banks behind the ``spill_data`` ports took up to 11 BUFx2 each.
With the delay cells the same placement needs 4,406 hold buffers instead of 17,012.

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
it takes the larger share. M8 and M9 straps (1.6 um at a 21.6 um pitch) carry it across the die, and M7 straps
bring it down onto the M6 supply pins of the partitions at every crossing. The partition grid uses M5 and M6
straps every 5.4 um (20 rows) over the M1 and M2 rails.

7 Frozen read hazard and late change
====================================

A read does not compare with the pending writes of the crossbar register or the write queue, so a write becomes
visible to reads two cycles after its pass's odd beat is at the partition pins (Repacking Crossbar Interface
Specification, section 10).

A slot becomes ready no earlier than the cycle in which the last beat of the last spill into it reaches the
partition input registers. That spill is the completing spill, or the last spill before a drain or an eviction
without a free page closed the slot. When the spill has an odd register count its last beat is an even beat, and
the slot can become ready while the odd beat of that pass is still at the partition pins. A refill granted within
two cycles of the slot becoming ready can therefore return the old contents of the last register pair of that
spill. The read pipeline model shows that this happens only when that spill wrote a single pair and the grant
comes in the ready cycle itself, which puts the read one cycle after the odd beat. The stated bound stays at two
cycles. The Repacking Crossbar Interface Specification, section 9, states this outcome.

The late change makes that refill exact. The partition holds the read address between commands, and in the cycle
in which the SRAM data enters the read buffer each position compares the read's ``{slot, pair}`` with the pass
whose odd beat is in its input register and with the word at its write queue head. A match loads that word into
the buffer in place of the SRAM word, and the word is still written to the SRAM. No port, pin, stage or latency
changes, and the outline and top are unchanged. The second write queue entry is not compared, because under the
pass and read rules a write waits at most one cycle behind a read and the queue never holds two entries. The read
pipeline model checks this as an invariant. Each position first picks the forward word (input register or queue
head) and then that word or the SRAM word, which maps to about four cells a data bit. The change adds 2,914 cells
to the partition at synthesis and 2,950 in the routed layout (run 21). The odd positions have the least room,
in the 6 um channel between the SRAM columns. The frozen and the
changed partition meet the same limits in all four placements.

8 Protocol models
=================

Two Murphi models check ownership, data, order and deadlock at the smallest size at which requests collide.
``make model`` runs them. The slot protocol model covers the messages between spine, partitions and L1 with two buckets,
two slots of two positions, two pages and warps of two lanes. The read pipeline model clocks one lane position of
one partition cycle by cycle with two slots and two pairs, the two-entry write queue and read buffer, and every
choice that the read rule leaves to the spine. Neither model covers the register data width, the control ring or a
reset after the start state. The frozen read pipeline must fail its exact refill check, and the same model with the
forward of the late change must pass.

9 RTL freeze
============

The RTL is frozen at commit 9a52b5d. The last RTL changes before it (commits 5544ad5 and 9a52b5d) answer the
placed top's timing report (run 05, -486 ps in the allocator's A2 stage). They shorten the allocator's fill
loop, its steering pick, its free list pop and its rank stage. The first full pass through routing and GDS
called for no change in the RTL of the partition, and only for a bench change (the design's checks are armed
once both resets are applied).
From the freeze on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.
The late change of section 7 is such a change. The top level still misses its clock in the allocator after the
freeze, and its record names the paths.
