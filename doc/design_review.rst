=====================================
Repacking Crossbar Design Review
=====================================

1 Findings
==========

The plan was checked against its requirements by working concrete cases through it. Findings R1 to R10 come
from the first plan and S1 to S5 from the corrected one. B1 to B6 were found while the RTL and the flow were
built and tested, and they were reviewed in the same way. Each is a fault shown by a failing case. The severity
is high for lost data, a deadlock, a missed throughput target or an unroutable floorplan, medium for a fault
confined to resets, the control ring, sizing or a budget, and low for a fault of a simulation model. A finding is
fixed when the design carries its fix, and open otherwise. The plan and the interface specification state every
fix below.

=====  ===================================  ========  ====================================  ====================  ======
Label  Failing case                         Severity  Fix, or reason for none               Covered by            Status
=====  ===================================  ========  ====================================  ====================  ======
R1     A grant waited for the refill port   high      Grant once the read command of the    workload (refill      fixed
       to empty, so an 8-register warp                previous warp's last pair is issued   cycles per warp,
       granted in cycle 0 sent beats in               and no freeze is asserted, with pair  refill latency)
       cycles 6 to 13 and the next grant              reads two cycles apart across warps.
       came in cycle 14, which is 14                  Warps leave every 8 cycles with a
       cycles per warp against 8.                     latency of 6.
R2     Back-to-back 1-register warps gave   high      A warp of n beats holds the spill     mixed, with the       fixed
       each position a pair write every               port for 2 ceil(n / 2) cycles.        write queue
       cycle while refills took every                                                       assertion in every
       other SRAM cycle, so the two-entry                                                   run
       write queue lost a write at the
       third read.
R3     A bucket at fill 30 with a page of   high      Each bucket keeps its head page's     evict                 fixed
       20 threads took a 5-lane warp whose            thread count in flops and starts a
       last 3 lanes went to positions 0 to            new slot there. The opening warp
       2 of a new slot, which the reload              passes first and the reload follows
       then overwrote. Holding the warp               with spill_ready low. A reloading
       for the reload deadlocked on the               slot is neither queued nor evicted
       staging registers.                             until the page's last pair is
                                                      written.
R4     A warp placed at positions 20 to 23  high      The drain acts through A2 and closes  drain, and the slot   fixed
       of slot S passed A2 in cycle 3                 every bucket in one cycle. A closed   protocol model for
       while a drain in cycle 3 queued S.             slot is queued only when no spill to  single ownership
       The refill reads raced the warp's              it is in flight, and pages are
       writes and returned old data, and S            reloaded after.
       had two owners once it was freed
       while the bucket kept filling it.
R5     rst_n alone with 12 of 32 reload     medium    The SM's spill and refill framing     reset_main,           fixed
       returns received let the L1 deliver            and the L1 overflow channel are       reset_both
       the other 20 after the reset, where            reset with rst_n, and the testbench
       a later reload took them as its                models follow that rule.
       own. An SM in mid-warp broke the
       count framing the same way.
R6     32 lanes in 32 buckets, all at fill  medium    A3 registers the lane vector and      conflict, first       fixed
       0, give 32 passes, and storing                 derives the steering of each pass as  synthesis (spine
       select, slot and valid for every               it is sent.                           flops)
       position and pass took 12,288
       flops.
R7     The kit's fakeram models OR a write  low       The SRAM simulation models            reuse                 fixed
       into the word, so a reused record              overwrite, as the memory does.
       that held 0x000000F0 and was
       written with 0x0000000F read
       0x000000FF.
R8     2,322 south pins spread over 318 um  high      South pins in the central 170 um of   first placement of    fixed
       put about 847 signals on each side             the edge on M3, M5 and M7, and a      the top (global
       outside the spine, more than a 24              south strip 30 um high.               route overflow in
       um strip can carry on M4 and M6                                                      the strip)
       under the partitions' blockage.
R9     An IR split of 1.0% in the           medium    0.5% in the partition and 2.0% in     signoff ir at both    fixed
       partition and 1.5% in the top left             the top, with the top's feed points   levels
       the top over its share. The block              derived from the total power.
       draws about 1.8 W/mm2, which gives
       about 1.5% in the top before clock
       buffers and buses.
R10    The spine estimate of 16,000 cells   medium    The count is stated, the first        first synthesis       fixed
       is low. Its own stages count about             synthesis measures it, NUM_BUCKETS
       11,000 flops and 25,000 cells,                 is set within 16 to 48 for the
       which NUM_BUCKETS cannot absorb.               nearest total and an overrun is
                                                      reported, neither padded nor cut.
                                                      The A2 hold is registered before its
                                                      fan-out, and the fill loop uses LVT.
S1     Evictions share the refill read      high      A waiting eviction cuts a refill      backpressure, evict   fixed
       path, so a refill stalled by                   stalled behind a freeze. The
       refill_ready low blocked the                   refill's beats not yet in the output
       eviction that would free a slot,               slice are dropped as they drain out
       and the block and the SM could                 of the partitions. The eviction runs
       deadlock.                                      through its own page register and
                                                      the quarter select, and the refill
                                                      resumes from the pair of its first
                                                      missing beat. Evictions go ahead of
                                                      refills.
S2     A spill accepted during a drain      high      No new warp is accepted from the      drain                 fixed
       could reopen a drained bucket ahead            drain until its last page is
       of its pages and strand older                  reloaded and queued.
       threads.
S3     A slot could be released and reused  high      A slot is released when its last      backpressure, pages   fixed
       while a freeze still held its last             beat reaches the egress, after every
       read, so a new spill overwrote a               SRAM has captured its last read.
       record that was still to be read.
S4     A ring reset during a configuration  medium    The held data of the handshake is     reset_ring,           fixed
       write could corrupt the kept                   not reset, the level handshake        reset_both
       configuration, and no reset had a              returns to idle from either reset,
       minimum length.                                and the minimum lengths are 16 clk
                                                      and 4 ring_clk cycles.
S5     The ring node cannot hold off flits  medium    One command at a time, the reply      ring                  fixed
       while a command crosses clocks, so             sent in idle cycles, and the
       a second command or a forwarded                controller waits for the reply. A
       flit could meet a pending reply.               second command for the node is
                                                      dropped without a reply.
B1     Read commands two cycles apart,      high      A read command goes out only when     read buffer           fixed
       with none while the freeze was                 read_freeze was low in its own cycle  assertion in the
       driven, let a freeze that toggled              and in the cycle before, and at       partition, read
       every other cycle bring a third                least two cycles after the previous   pipeline model
       pair to the two-entry read buffer              one.
       of a position, which lost a pair.
B2     A drain that held spill_ready low    high      A warp whose first beat was accepted  drain                 fixed
       inside a warp left that warp's slot            takes its remaining beats. A drain
       with a spill in flight, so the slot            and CONTROL.enable at 0 hold only
       was never queued and the drain                 first beats.
       never ended.
B3     A reload through ingress and         high      The four L1 beats of a register are   evict, pages          fixed
       staging sat behind a warp held at              merged into the spill drive
       A2 for a free slot, while the                  register, with one pass per
       reloading slot at the head of the              partition as its beat arrives and
       ready queue blocked every refill               spill_ready low during the reload.
       that would free one.
B4     A command sent in the first          medium    Commands in the first two ring_clk    reset_ring            fixed
       ring_clk cycle after ring_rst_n was            cycles after the release are served.
       released was lost.                             The controller sends nothing for
                                                      other nodes in those two cycles.
B5     The spine synthesizes to 76,132      medium    None yet. A first area pass on the    first synthesis by    open
       logic cells at 16 buckets against              allocator is included in the count.   unit
       the specification's size limit of              The allocator still has 44,538 of
       48,000.                                        those cells, and a further pass on
                                                      its rank and pass-pick logic
                                                      follows.
B6     The spine has 16,769 flops at 16     medium    The spine gets 64 chains of at most   first synthesis by    fixed
       buckets, while its 48 chains of at             300 flops (19,200), so the top has    unit (flop count),
       most 300 flops hold 14,400.                    129 scan ports.                       floorplan check
=====  ===================================  ========  ====================================  ====================  ======

The open findings B5 and B6 stay listed with their figures until they are met.
