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

2 Allocation pipeline with the fill loop alone at A2
====================================================

Section 2.1 of the plan moves lane placement out of the fill loop. A2 keeps the add of fill and count, the wrap
test, the event pick and the slot switch for each bucket, A3 places lanes from a registered bucket result, and A4
steers one pass into a register in the allocator. Two more 1,024-bit delay registers keep the data path level
with allocation. This text was checked before its RTL was written, by working cases cycle by cycle against it,
with the frozen ``allocator``, ``alloc_steer`` and ``spill_ingress`` as the reference for how each hazard is
handled today.

Several cases gave no finding. These are back-to-back 8-register warps (the drive register is busy in every
cycle, 8 cycles per warp), back-to-back 1-, 3- and 7-register warps without a hold, position conflicts with m of 2
and 16, openings at fill + count of 32, 33 and 64 without a page, a drain that arrives while a warp is at A2 or
A3, the victim exclusion window, the slot push across ``lane_done`` and ``CONTROL.enable`` at 0.

The findings are listed below. A fault breaks the design, a gap is a rule that the text does not state, and a
remark needs no change to the function. Severity follows section 1.

=====  ======================================  ========  ================================  ====================  ===========
Label  Failing case                            Class     Fix, or reason for none           Covered by            Status
=====  ======================================  ========  ================================  ====================  ===========
P1     Warp N-1 of one register is accepted    fault,    A pass start is not stopped by    held_back_to_back     fixed
       in cycle 0. Warp N of two registers,    high      the hold, and delay register 3    (evict), with a pass
       accepted in cycles 2 and 3, completes             empties into the staging          of m = 2 ahead in
       slots in buckets 1 and 2 (both at fill            register also under the hold.     its second round;
       31) and is held at A2, and warp N+1               The hold is raised after a first  delay register and
       follows in cycle 4. The last pass of              pair enters the staging register  first_load
       N-1 is due in cycle 5 with its odd                before its first pass is          assertions
       beat in delay register 3, which the               steered. See P10 for the hold of
       hold from N's first A2 cycle freezes              a waiting warp.
       in that cycle. The pass cannot start,
       lane_done never comes, A3 of N cannot
       load the lane vector and N never
       leaves A2 (deadlock). If the hold
       instead falls while A2 cannot run, as
       in the frozen RTL, first_load of N+1
       meets N's second A2 cycle in cycle 6,
       and N's second beat is overwritten in
       delay register 3 at edge 9, the edge
       at which N's first pass only reaches
       the steer register.
P2     Bucket 3 at fill 5 has 2 lanes in a     gap,      A bucket resolved in one A2       two_completions       fixed
       warp whose buckets 1 and 2 both         high      cycle is masked in the later A2   (evict), every
       complete a slot. Bucket 3 is resolved             cycles of its warp, as a1_left    thread returned at
       in the first A2 cycle (fill 7), and               does in the frozen RTL.           its position
       the second A2 cycle forms 7 + 2 again
       and sets fill 9. Positions 7 and 8 of
       its slot are never written and are
       later returned as threads.
P3     Bucket 3 has no open slot and a page    gap, low  The text states the extra cycle.  evict (reload_wrap,   fixed
       of 20 threads, and a warp brings 5 of                                               largest_conflict)
       its lanes. This is one event, but the
       lanes are placed from the page's count
       only in the next A2 cycle, so the warp
       is held for one cycle that the text
       did not count. Only the throughput
       changes.
P4     A 1-register warp accepted in cycle 0   gap,      The padding cycle of an odd warp  odd_complete_refill   fixed
       completes slot 12. Its padding beat     medium    counts as its last beat for the   (evict): first
       follows in cycle 1, the odd beat of               ready cycle, the latency figure   refill beat 14
       the pair reaches the partition input              and the read hazard window. The   cycles after an odd
       registers at edge 8, and the slot is              interface specification           warp's last beat and
       ready in cycle 8 rather than 7. The               (sections 4.4 and 9.1) and the    13 after an even
       interface specification (sections 4.4             testbench's ready delay say so.   warp's
       and 9.1) and the testbench's ready
       delay count from the last accepted
       beat, which is already one cycle short
       for odd warps in the frozen RTL.
P5     A warp with lanes in buckets 1 and 2,   gap, low  The row of the interface          two_completions       fixed
       both at fill 31, completes two slots              specification (section 9.2)       (evict)
       and is held for one cycle. The                    names completions and openings.
       interface specification (section 9.2,
       openings in one cycle) names only
       openings, while the plan and the
       frozen RTL hold a warp for every extra
       event, completions included.
P6     The spine grows to about 20,240 flops,  gap,      The synthesis of the new RTL      synthesis by unit     fixed in
       more than the 19,200 that 64 chains of  medium    gives 20,824 spine flops on clk,  (flop count);         the RTL
       300 flops hold, so it needs 68 chains.            which need 70 chains (68 hold     floorplan check
       The chain table (section 5), the east             20,400), so the top has 135 scan  after the flow takes
       pins (section 6.3), the 129-bit                   ports with the ring chain at      70 chains
       scan_in and scan_out of the interface             index 134 (interface
       specification and finding B6 still                specification, section 1, and
       give 64 spine chains.                             plan section 5).
P7     rst_n is asserted with a warp at A3, a  gap,      The control registers are         reset_main: rst_n at  fixed
       pass in the steer register, or between  medium    cleared by reset (plan section    each of 12 cycles
       lane_done and lane_release. The                   2.1).                             after a lone warp's
       register table gave no reset values,                                                last beat
       so a stale a3_valid, steer_valid or
       a2_starved could place, steer or evict
       for a warp that no longer exists.
P8     The victim is picked in the cycle       remark,   None, because only bandwidth is   slot protocol model   fixed
       after the A2 cycle that found no free   low       lost. The allocator skips the     (make room)
       slot. When a slot is released in that             pick when a slot is free by
       cycle, A2 can take it while the                   then, and the slot protocol
       eviction is still issued, which costs             model lets the victim be chosen
       one page write and reload. No thread              while one slot is free.
       is lost or reordered.
P9     The signed fill is justified by a       remark,   The slot protocol model's         slot protocol model;  closed
       bucket that opens a slot behind a page  low       invariant that no bucket has an   fill assertion in
       while its old slot is open. A bucket              open slot beside an unclaimed     every bench run
       with a page has no open slot, because             page holds, and the RTL asserts
       an eviction closes it at fill 32 and              that an open slot never has a
       the next opening claims the page. The             negative fill. The sign bit and
       fill of a slot opened behind a page               a3_high are kept. Removing them
       therefore starts at the page's count              saves one bit of the A2 add and
       and is never negative, and a3_high                is left to a later change.
       serves no reachable case.
P10    Found while the RTL was written. The    fault,    A warp that stays at A2 raises    conflict, mixed and   fixed in
       hold of a warp at A2 or A3 that cannot  high      the hold only when the next       held_back_to_back;    section 2.1
       advance, as the text first gave it,               first beat is in the ingress      delay register
       deadlocks. Warp 1 with m = 2 is in the            register or is accepted in that   assertion
       lane vector, warp 2 of four beats                 cycle. Its own beats then lie
       waits at A3 and warp 3 at A2. The hold            between that beat and the lane
       from warp 3 stops the last pair of                vector's warp, whose last pair
       warp 1 or the beats of warp 2 in delay            is already in delay register 3
       registers 1 and 2, so warp 1 or 2                 and the staging register.
       never passes and the lane vector is
       never released.
P11    Run 14 placed the top with this         fault,    A4 picks from a register of the   the 12 bench runs     fixed
       pipeline (timing-driven placement with  medium    remaining lanes through a tree    with the steer
       placement parasitics, SS, 909 ps, 30              per position, and the pairwise    assertions; a
       ps uncertainty, 5% derate, ideal                  compare moves into the cycle      placement of the
       clocks). The steer register missed by             after each pick. A2 selects the   present RTL as in
       502.3 ps and the lane vector by 320.6             base of each lane's bucket, so    run 14: steer
       ps, against estimates of 515 and 430              that A3 starts at its add, and    register +88.0 ps,
       ps. The worst A4 path ran 1,344 ps                A3 forms each bucket's placement  lane vector +205.5
       from ``steer_first`` through the                  and slot for either carry beside  ps (plan section
       candidate select, the blocked OR over             the bucket decode. ``lane_done``  2.1)
       31 lanes and the slot select of                   is formed from allocator
       position 21. The same path has 471 ps             registers when the last pass is
       in the synthesized netlist without                picked, so A3 and A2 no longer
       wires, so the two lane-to-position                wait for a signal that crosses
       fan-outs across the allocator cost                the spine twice.
       about 870 ps.
P12    With ``lane_done`` at the last pick,    gap,      ``steer_present`` holds the       evict for ``quiet``;  fixed, the
       ``lane_valid`` is low from the cycle    high      buckets of a warp whose last      the exclusion term    exclusion
       in which the last pass starts, and                pass is in the steer register,    has no covering run   term
       longer while a reload keeps that pass             and ``quiet`` also needs          (section 2 text)      untested
       in the steer register. The victim                 ``steer_valid`` low.
       exclusion and ``quiet`` would not see
       that warp in those cycles, so its slot
       could be evicted, or pushed to the
       ready queue, with a spill in flight.
P13    ``part_spill_slot`` missed by 317.6 ps  fault,    A copy of the reload slot in the  assertion that the    fixed
       in run 14 while ``part_spill_sel``,     medium    spill ingress, loaded every       copy equals the
       loaded from the same steer register,              cycle, drives the drive           allocator's register
       missed by 99.9 ps. The slot bits alone            register. The slot is set before  at every reload pass
       also take ``reload_active_slot``, one             a reload starts, and its first    (evict, pages);
       allocator register that fans out to               pass follows four L1 beats.       placed +132.4 ps
       all 192 of them across the spine.
P14    Run 20 placed the top at -156.9 ps.     fault,    The pick is registered in the A2  assertion that the    fixed
       The worst paths ran from                medium    cycle that finds no free slot,    registered victim is
       ``lane_valid`` and ``steer_last``                 and the eviction issues from it   eligible and its
       through the eligibility mask, the                 in the next cycle from flops.     fields current at
       oldest pick and ``evict_issue``, whose            Exclusions only end across that   every issue (every
       net of 46 loads then reached every                edge, so the victim still         bench run)
       bucket's ``fill``, the ready list and             qualifies.
       the eviction request.
P15    With the registered pick, bucket 1      gap, low  The plan states that the choice   no run reaches it;    fixed
       (older) leaves ``recent_present`` at              is made in the A2 cycle that      victim_order (evict)
       the edge after the starved A2 cycle,              finds no free slot, which is      checks the usual
       while bucket 3 was eligible in that               when the interface                order; slot protocol
       cycle. The eviction takes bucket 3,               specification's rule applies.
       where a pick in the issue cycle took              The slot protocol model allows
       bucket 1, so the victim is the oldest             any idle partial slot.
       only as of the A2 cycle.                                                            model
=====  ======================================  ========  ================================  ====================  ===========

The review itself ran no simulation or model, and its cycle counts were worked by hand. The fixes were then run
in the RTL: the 12 testbench runs, which include the directed cases named above, and the slot protocol model with
separate allocation and placement rules pass.

P11 to P13 come from run 14 and from the change of A3 and A4 that followed it. The change was checked by working
cases cycle by cycle against its RTL. Back-to-back 8-register warps pick the last pass of a warp in the cycle
before that pass starts, so the next warp reaches A3 in the cycle of the start and is picked one cycle later,
which leaves no gap. A warp with m = 16 alternates 16 picks per pair with their trims, and a pass start always
lies between a pick and the next. A 1-register warp has a single pick, which is also its last. A last pass that a
reload keeps in the steer register lets the next warp reach A3 and wait at A4, which is how P12 was found. A reset
with a trim pending clears ``trim`` and ``remaining`` with the rest. No throughput, latency or ready cycle of the
interface specification changes.

The 12 testbench runs pass with the change. Each new term was then removed or altered once to see that a check
fails. Without the ``steer_valid`` term of ``quiet`` the evict run fails (a refill starts 13 cycles after its last
beat, expected 14). A reload slot copy that is off by one fires the copy assertion in the evict, pages and drain
runs. Without the ``steer_present`` term of the victim exclusion every run still passes, so that term rests on
the worked case alone.

P14 and P15 come from run 20 and from the change of the victim pick that followed it. The starved A2 cycle was
worked edge by edge: its warp holds ``a1_present``, so ``first_load``, ``drain_close``, a slot opening and the
close of its own event bucket cannot happen in it, and ``evict_pending`` blocks a second issue after an
eviction. The 12 testbench runs pass with the change. With the pick fed from the eligibility mask without its
exclusions, the victim assertion fails in the evict, pages, drain, backpressure, reset_ring and reset_both runs.

3 Partition write queue
=======================

The partition's own testbench and a proof on the write queue of one position gave the finding below.

=====  ======================================  ========  ====================================  ====================  ======
Label  Failing case                            Severity  Fix, or reason for none               Covered by            Status
=====  ======================================  ========  ====================================  ====================  ======
W1     Section 2.3 of the plan has the         low       None in the frozen RTL, which keeps   ``make formal``       open
       two-entry write queue absorb the                  the entry. It is unreachable logic,   (tests/formal/) and
       phase between the pass and read                   so the six mutants drawn in it        the partition
       streams. With passes and read                     survive every legal test. The late    bench's queue run
       commands each two cycles apart at                 change compares the head alone.
       least, a write waits at most one
       cycle behind a read, so the second
       entry is never filled. A k-induction
       proof holds under these rules and
       fails at once without the read rule.
=====  ======================================  ========  ====================================  ====================  ======
