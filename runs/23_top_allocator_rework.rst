================================================
Run 23: allocator timing rework and tree step
================================================

1 Run
=====

Run 23 is the top of commit 8a425a1 (the allocator rework of commit e02d2a6 on run 20's floorplan and flow) on
the partition views of run 17, built with ``make repack-place`` and ``make repack-cts`` at four threads in a build
folder of its own (``REPACK_BUILD``), beside run 22. The RTL changes were judged first in scratch placements of
the same flow at four threads. The first placement of run 23 equalled the last of them; its tree step then showed
that the spine needs two more scan chains (section 6), and run 23 was placed again with 137 scan ports (commit
8345890).

2 Cause
=======

Run 20 placed at -156.9 ps. Its 416 failing endpoints fall into the groups below (OpenSTA on 3_place.odb, SS,
ideal clocks, placement parasitics).

==================================================================  ======  ==========  =========================
Group                                                               Levels  Worst (ps)  Why in one cycle
==================================================================  ======  ==========  =========================
``lane_valid`` and ``steer_last``, eligibility mask, oldest pick,   17-21   -156.9      pick and issue in one
``evict_issue`` (46 loads) to every ``fill``, the ready list and                        cycle, and the issue
the eviction request (about 330 endpoints)                                              writes the bucket table
A4 release: ``remaining`` (about 80 loads), pick tree, OR of 32     8-15    -149.9      the lane vector is
flags, last test, to ``lane_valid``, ``steer_last`` and the steer                       released in its pick
register                                                                                cycle
A2 hold: ``fill`` to ``spill_ready`` and the ingress hold           18-19   -118.2      the hold stops the
                                                                                        ingress at the next edge
spine reset tree to ``open_regs``, ``a3_present``, victim order     11-14   -81.9       spine-wide reset net
``scan_out`` ports                                                  5-6     -95.1       40% output budget
==================================================================  ======  ==========  =========================

3 Fix
=====

The RTL changes are in rtl/spine (allocator, alloc_steer, alloc_victim, alloc_free_list, alloc_ready_fifo), with
doc/plan.rst sections 2.1 and 2.4 and the design review rows P14 and P15:

- The victim is picked into registers in the A2 cycle that finds no free slot, and the eviction issues from them
  in the next cycle. An assertion checks at every issue that the registered victim is still eligible and its
  fields are current. The victim is therefore the oldest as of the A2 cycle (P15).
- ``lane_done`` comes from the flops ``trim`` and ``steer_last``; each lane's position is held one-hot (group and
  place, 12 bits); each group of eight positions reads its own copy of ``remaining``; the trim compare is held in
  a register.
- The A3 bucket result, ``a1_count``, the ready list head and its neighbour are gated banks, a copy of the low
  ``fill`` bits feeds the 32 lane base selects, the free list's late pop selects between precomputed states, and
  the ready list head's reload lookup is registered.
- The allocator takes its reset from a flop of its own, one cycle after the rest of the spine, and ``open_slot``,
  ``open_regs`` and the victim's open order have no reset.

The top bench (16 of 16, 8 cycles per warp for spill and refill, refill latency 6), the mutants (27 of 30 and 18
of 20), coverage (98.6% lines, 97.5% branches), the four-state reset check and the Murphi and Python models pass
with the change (``signoff run --only lock,design,bench,mutants``, ``make coverage``, ``make xcheck``, ``make
model``). Each new assertion except those on the ``remaining`` copies, the exclusion rule and the live-lane take
was seen to fail on a broken copy of the RTL. Crossings, rtl, gatesim and equiv were not run on the change.

4 Placement
===========

Each row is one placement (OpenSTA, SS, ideal clocks). Iterations 2 and 3 were changes that were taken out again.

=================  =========  =========  ========  ==========================================
Placement          WNS (ps)   TNS (ns)   Cells     Worst group
=================  =========  =========  ========  ==========================================
run 20             -156.9     -28.5      117,594   eviction
iteration 1        -181.0     -27.0      116,769   A2 hold
iteration 4        -179.9     -10.7      117,078   ``remaining`` fan-out
iteration 5        -130.6     -4.8       116,586   A3 enable to the ``remaining`` copies
135 scan ports     -97.6      -9.8       116,628   ``scan_out[13]``
run 23             -111.5     -9.7       116,536   ``scan_out[13]``
=================  =========  =========  ========  ==========================================

(1) run 23 is the same RTL with 137 scan ports (section 6), placed again.

The worst endpoints of the placement with 135 scan ports::

    scan_out[13] (output)                                 515.40  613.02  -97.62 (VIOLATED)
    u_allocator/u_free/third[1]$_SDFFE_PP1N_/D            855.19  950.82  -95.62 (VIOLATED)
    u_allocator/page_slot[14][4]$_DFFE_PP_/D              854.72  934.84  -80.12 (VIOLATED)

The target at placement (about -45 ps) is still missed. With 137 scan ports the worst endpoints are
``scan_out[13]`` (-111.5 ps) and a victim order register (``u_victim/g_row[4].g_column[11]``, -94.7 ps). With 135
ports the allocator's worst was the free list's release push (76 endpoints), then ``fill`` to ``page_slot`` (42), the ``refill_ready`` input into the refill scheduler
and ``steer_valid`` into the staging bank. The partition chains' ``scan_out`` ports (chains 0 to 63) miss their
40% budget in every placement: their partition drives them from deep inside, and the ports sit in the east
channel, across the spine from the west pair.

5 Tree step
===========

Three changes to the tree step were tried on run 20's placement in scratch folders before run 23's tree step:

- ``CLOCK_ROOT_CELL``: one BUFx24 (SLVT) beside the clk pin takes over the six loads of the port net, after the
  balance, and the constraints are read again so that the port budgets follow the new mean arrival.
- ``SCAN_END_NEAR_PORT``: each of the top's chains ends on the free flop nearest its ``scan_out`` port.
- ``HOLD_DELAY_CELLS``: the tree step's hold repair may use the HB delay cells, which the platform's list bars.

The table gives the tree step's own figures and, for the clock arrivals and ports, OpenSTA on its 4_cts.odb
(SS for setup, FF for hold, placement parasitics on the 26 ohm/um clock wire estimate, the SDC read with the tree
built and ``scan_en`` free; registers are every scan flop of both clocks).

========================================  ============  ================  ==============================
Figure                                    Run 20        Root, scan ends   Root, scan ends, delay cells
========================================  ============  ================  ==============================
partition clock pins                      311-328 ps    282-300 ps        282-300 ps
registers, mean and latest clock arrival  553 / 584 ps  527 / 560 ps      527 / 564 ps
hold endpoints before repair              7,364         7,047 (1)         6,788
hold buffers inserted                     17,012        10,921 (1)        4,406
setup after repair                        -109.9 ps     -107.1 ps         -98.7 ps
hold after repair                         +4.1 ps       +6.8 ps           +6.7 ps
worst ``scan_out`` of the top's chains    -12.9 ps      (2)               +202.9 ps
worst ``scan_out`` of a partition chain   -86.9 ps      -84.8 ps          -84.8 ps
========================================  ============  ================  ==============================

(1) the constraints were not read again after the root buffer in this trial, so the input budgets still
counted from the earlier mean arrival.

(2) not measured.

All three changes are off at the partition, whose tree step with the new scripts gives a byte-identical 4_cts.odb.

6 Scan chains
=============

Run 23's first tree step stopped in the chain stitching::

    Error: cts.tcl, 90 scan_stitch: 21438 flops on clk need chains of 307, over 300

The registered victim pick, the gated result banks and the fan-out copies brought the spine from 20,934 to 21,438
flops on ``clk``, more than the 70 spine chains hold at 300 flops. The package now sets 72 spine chains
(``SPINE_SCAN_CHAINS``, 21,600 flops), the top has 137 scan ports with the ring chain at index 136, and the
interface specification, the plan's chain table and the integration notes follow. Synthesis and placement of run
23 were run again with the new ports.

7 Tree step of run 23
=====================

The tree step of run 23 (``make repack-cts``, with the root buffer, the chain ends and the delay cells) stitched
73 chains (21,537 flops, the longest 298) and ended at setup -99.5 ps and hold -5.7 ps on the flow's estimate,
after 244 hold buffers for 7,064 endpoints. Before the root buffer the partitions' clock pins were at 309 to 354 ps
(two delay buffers on the north pair, whose registers the mean top arrival of 577 ps pulled later). ``make
check-tree TREE_STAGE=4_cts TREE_CORNER=slow`` on its database (placement estimate)::

    check_tree: insertion_delay_ps                   573.7        595          pass
    check_tree: latest sink u_part1/clk (with its tree)
    check_tree: skew_ps                              121.9        100          FAIL
    check_tree: earliest sink u_refill_egress/g_skid[0].entry_data[630]$_DFF_P_/CLK, 451.8 ps
    check_tree: slvt_share_pct                       21.4         28.0         pass

The skew misses because the north partitions' registers end up 122 ps after the refill egress skid bank. The
hold left at -5.7 ps goes to the routed ECO stage. Global routing of run 23 was run later, for comparison with run
24 (runs/24, sections 2 and 5).

8 Open
======

- Setup at placement (-111.5 ps) misses the -45 ps target; the partition chains' ``scan_out`` ports and the
  victim order registers lead.
- Skew on the placement estimate misses (121.9 ps against 100 ps) between the north partitions and the refill
  egress skid bank.
- Mutant survivor 9 (the open order of buckets 3 and 5 in ``alloc_victim``) is new with the rework. The bench's
  eviction monitor checks oldest-first on every page; an explicit order check in ``victim_order`` was tried and
  did not catch it either, and the cause is not yet traced.
- Crossings, rtl, gatesim and equiv have not run on the new RTL at the top.
