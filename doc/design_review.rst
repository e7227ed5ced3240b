=====================================
Repacking Crossbar Design Review
=====================================

1 Findings
==========

The plan was checked against its requirements by working concrete cases through it. Findings R1 to R10 come
from the first plan and S1 to S5 from the corrected one. Each is a fault shown by a failing case. The severity is
high for lost data, a deadlock, a missed throughput target or an unroutable floorplan, medium for a fault confined
to resets, the control ring, sizing or a budget, and low for a fault of a simulation model. The plan and the
interface specification state every fix below.

=====  ====================================  ========  ====================================  ======================
Label  Failing case                          Severity  Fix, or reason for none               Covered by
=====  ====================================  ========  ====================================  ======================
R1     A grant waited for the refill port    high      Grant once the read command of the    workload (refill
       to empty, so an 8-register warp                 previous warp's last pair is issued   cycles per warp,
       granted in cycle 0 sent beats in                and no freeze is asserted, with pair  refill latency)
       cycles 6 to 13 and the next grant               reads two cycles apart across warps.
       came in cycle 14, which is 14 cycles            Warps leave every 8 cycles with a
       per warp against 8.                             latency of 6.
R2     Back-to-back 1-register warps gave    high      A warp of n beats holds the spill     mixed, with the write
       each position a pair write every                port for 2 ceil(n / 2) cycles.        queue assertion in
       cycle while refills took every other                                                  every run
       SRAM cycle, so the two-entry write
       queue lost a write at the third
       read.
R3     A bucket at fill 30 with a page of    high      Each bucket keeps its head page's     evict
       20 threads took a 5-lane warp whose             thread count in flops and starts a
       last 3 lanes went to positions 0 to             new slot there. The opening warp
       2 of a new slot, which the reload               passes first and the reload follows
       then overwrote. Holding the warp for            with spill_ready low. A reloading
       the reload deadlocked on the staging            slot is neither queued nor evicted
       registers.                                      until the page's last pair is
                                                       written.
R4     A warp placed at positions 20 to 23   high      The drain acts through A2 and closes  drain, and the slot
       of slot S passed A2 in cycle 3 while            every bucket in one cycle. A closed   protocol model for
       a drain in cycle 3 queued S. The                slot is queued only when no spill to  single ownership
       refill reads raced the warp's writes            it is in flight, and pages are
       and returned old data, and S had two            reloaded after.
       owners once it was freed while the
       bucket kept filling it.
R5     rst_n alone with 12 of 32 reload      medium    The SM's spill and refill framing     reset_main, reset_both
       returns received let the L1 deliver             and the L1 overflow channel are
       the other 20 after the reset, where             reset with rst_n, and the testbench
       a later reload took them as its own.            models follow that rule.
       An SM in mid-warp broke the count
       framing the same way.
R6     32 lanes in 32 buckets, all at fill   medium    A3 registers the 352-bit lane vector  conflict, first
       0, give 32 passes, and storing                  and derives the steering of each      synthesis (spine
       select, slot and valid for every                pass as it is sent.                   flops)
       position and pass took 12,288 flops.
R7     The kit's fakeram models OR a write   low       The SRAM simulation models            reuse
       into the word, so a reused record               overwrite, as the memory does.
       that held 0x000000F0 and was written
       with 0x0000000F read 0x000000FF.
R8     2,322 south pins spread over 318 um   high      South pins in the central 170 um of   first placement of the
       put about 847 signals on each side              the edge on M3, M5 and M7, and a      top (global route
       outside the spine, more than a 24 um            south strip 30 um high.               overflow in the strip)
       strip can carry on M4 and M6 under
       the partitions' blockage.
R9     An IR split of 1.0% in the partition  medium    0.5% in the partition and 2.0% in     signoff ir at both
       and 1.5% in the top left the top                the top, with the top's feed points   levels
       over its share. The block draws                 derived from the total power.
       about 1.8 W/mm2, which gives about
       1.5% in the top before clock buffers
       and buses.
R10    The spine estimate of 16,000 cells    medium    The count is stated, the first        first synthesis
       is low. Its own stages count about              synthesis measures it, NUM_BUCKETS
       11,000 flops and 25,000 cells, which            is set within 16 to 48 for the
       NUM_BUCKETS cannot absorb.                      nearest total and an overrun is
                                                       reported, neither padded nor cut.
                                                       The A2 hold is registered before its
                                                       fan-out, and the fill loop uses LVT.
S1     Evictions share the refill read       high      An eviction may interrupt a stalled   backpressure
       path, so a refill stalled by                    refill. The refill keeps its slot,
       refill_ready low blocked the                    and its pairs not yet in the output
       eviction that would free a slot, and            slice are discarded and read again
       the block and the SM could deadlock.            afterwards.
S2     A spill accepted during a drain       high      Spills are held from the drain until  drain
       could reopen a drained bucket ahead             its last page is reloaded and
       of its pages and strand older                   queued.
       threads.
S3     A slot could be released and reused   high      A slot is released only after every   backpressure, pages
       while a freeze still held its last              SRAM has captured its last read,
       read, so a new spill overwrote a                freezes included.
       record that was still to be read.
S4     A ring reset during a configuration   medium    The held data of the handshake is     reset_ring, reset_both
       write could corrupt the kept                    not reset, the level handshake
       configuration, and no reset had a               returns to idle from either reset,
       minimum length.                                 and the minimum lengths are 16 clk
                                                       and 4 ring_clk cycles.
S5     The ring node cannot hold off flits   medium    One command at a time, the reply      ring
       while a command crosses clocks, so a            sent in idle cycles, and the
       second command or a forwarded flit              controller waits for the reply.
       could meet a pending reply.
=====  ====================================  ========  ====================================  ======================
