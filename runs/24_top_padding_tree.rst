==============================================
Run 24: padded steering cells and tree timing
==============================================

1 Run
=====

Run 24 is the top of commit 48885c8's RTL (the RTL of run 23) on the partition views of run 17. It starts from
run 23's global placement (3_4_place_resized.odb, unchanged by anything below) and repeats detailed placement,
the tree step and global routing at eight threads in build folders of its own (``REPACK_BUILD``). Three tree steps
were run on its placement: 24a and 24b were stopped at the tree step, and 24c is the one carried on.

2 Cause
=======

Detailed routing of run 22 stopped at 4,397 violations after seven passes, with most markers in a strip 6 um wide
(x 126 to 132 um, y 155 to 205 um) beside the west partitions' pins, on M2 to M5, on the nets of
``u_allocator/u_steer``. Run 23's placement holds the same crowd: its 10 um bins there carry 1,700 to 2,700 cell
pins at 39% to 66% utilization, most of them the steering's. Its global route (run this session on run 23's tree
step, for comparison) needed 26 extra rip-up iterations and 30 minutes before its overflow was gone, and the
last overflowing cells were on the steering's nets at x 126 to 147 um::

    violation type: Horizontal congestion
        srcs: net:part_refill_data\[202\] net:steer_sel\[31\] net:u_allocator/u_steer/_02295_ ...
        comment: capacity:20 usage:21 overflow:1
        bbox = (131.1000, 180.1200) - (131.6700, 180.6900) on Layer -

The spine's cells fill only 28% of its rows, so the steering can spread without moving far.

3 Placement
===========

The legalizer keeps every cell of ``u_allocator/u_steer`` and ``u_allocator/u_rank`` two sites apart on each side
(``PLACE_PAD_INSTANCES``, ``PLACE_PAD_SITES``, flow/pre_detail_place.tcl), 29,720 cells. Legalization moved cells
by 0.4 um on average and 39.7 um at most, and the wire length grew by 2%. Timing is unchanged
(reports/place_summary.txt, OpenSTA at SS, ideal clocks):

=========  =========  =========  ========
Placement  WNS (ps)   TNS (ns)   Cells
=========  =========  =========  ========
run 23     -111.5     -9.67      116,536
run 24     -110.8     -9.97      116,536
=========  =========  =========  ========

4 Tree step
===========

Run 23's tree step missed the skew (121.9 ps on the estimate). Three causes were found and fixed in turn:

- The partitions' delay buffers put the middle of their register span on the mean top arrival, from one
  measured step and before the root buffer. The span of the partition's registers (81 ps) and that of the top's
  own flops (about 50 ps) then met only in part. The delays now put the middle of the partition span on the
  middle of the top's flops, one buffer at a time for the four partitions together, BUFx4 steps that stop short
  of the target and then a BUFx2 (SLVT) step (``PARTITION_CLOCK_DELAY_CELLS``).
- The slew repair after the balance split the root buffer's net with a buffer 100 um up the trunk, and by the end
  of the step the balanced flops had spread from 519-568 ps to 494-580 ps (24a). The root buffer now takes the
  trunk before the repair, the repair runs before the balance (``REPAIR_DESIGN_FIRST``), and the rails and
  partition chains hang on the root buffer's net.
- With the rails and chains still on the port net (24b), the port's driving cell drove eight loads and every
  flop was 22 ps later after the chains went in. The top's flops ended at 545 to 610 ps and the partitions, set
  on their middle, at 536 to 627 ps, over the 595 ps insertion limit. Groups later than 540 ps (560 ps before)
  now take their clock from the rails (``CLOCK_BALANCE_LATEST_PS``).

``make check-tree`` also changed. It now estimates clock wires as the level's flow does (flow/repack/set_rc.tcl
at the top, the figures that matched run 12's extraction), where it used the M5 layer's values before, and it
counts a partition's earliest register among the earliest sinks. Run 23's 121.9 ps was read the old way.

The table gives ``make check-tree TREE_STAGE=4_cts TREE_CORNER=slow`` (placement estimate) on each tree step.

=================================  ===========  ===========  ===========  ===========
Figure                             Run 23       24a          24b          24c
=================================  ===========  ===========  ===========  ===========
insertion delay (595 ps)           573.7 (1)    589.3        627.3        571.0
skew (100 ps)                      121.9 (1)    124.4        102.1        89.4
earliest sink                      top flop     ``u_part0``  top flop     ``u_part3``
setup after the step (SS)          -99.5 ps     -98.1 ps     -119.4 ps    -108.4 ps
hold after the step (FF)           -5.7 ps      -16.1 ps     -6.8 ps      -40.7 ps
hold buffers                       244          250          301          350
=================================  ===========  ===========  ===========  ===========

(1) the old reading (M5 estimate, partition's earliest register not counted).

24c meets insertion and skew on the estimate but leaves two faults of the rails, both read from OpenSTA on its
4_cts.odb:

- Four late groups took their clock from the rails, about 300 ps ahead of where the tree reached them, and the
  balance then delayed them again with chains of up to 15 BUFx2. A chain keeps about half of its SS delay at FF
  while the tree's wires keep all of theirs, so at FF the skid bank's flops are clocked 81 ps before the output
  register that they feed (266.7 against 391.4 ps with uncertainty and pessimism), and hold misses by 40.7 ps on
  ten ``refill_data`` bits. The tree step's hold repair stopped there. The same repair run again on the saved
  database with the HB delay cells allowed (a scratch session) ends at -8.1 ps, so the routed ECO stage can take
  it if it may use those cells; flow/eco.tcl does not allow them yet.
- One of the four was a branch below the clock gate ``u_refill_egress/u_out_gate/u_icg_clone_1``. The gate moved
  with it to the rail and the branch got its chain below the gate, so the gate's clock pin is at 82.7 ps against
  about 520 ps for its flops. The gate's enable path from ``refill_ready`` then misses setup by 111.6 ps, the
  worst path of the step. Run 23's global route had the same gate as its worst path (-126.0 ps).

::

    u_refill_egress/u_out_gate/u_icg_clone_1/ENA (ICGx5_ASAP7_75t_L)  907.04 1018.65 -111.62 (VIOLATED)
    scan_out[13] (output)                1055.37 1153.69  -98.32 (VIOLATED)
    u_allocator/page_slot[6][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1339.54 1435.00  -95.46 (VIOLATED)

Both faults are in the clock tree, which the routed ECO stage may not change, so 24c cannot be signed off; its
global and detailed routes are run to judge the padding.

Three more tree steps were run on the same placement from a scratch branch of the scripts (build folders
repack25 to repack27), to remove both faults:

- 24d keeps a late branch below a clock gate off the rails (the gate no longer moves with it), and caps the
  partitions' latest register at 585 ps.
- 24e adds groups later than 520 ps (instead of 540 ps) to the rails, and places each partition delay buffer 3 um
  into the spine and legalizes it before the step is measured, since the legalizer had moved buffers left on the
  pin and added about 13 ps.
- 24f centres the partitions' registers in the window that keeps both the skew and their latest register within
  the limits, with BUFx4 steps only (the BUFx2 SLVT step was as long as a BUFx4 one).

================================  ===========  ===========  ===========
Figure                            24d          24e          24f
================================  ===========  ===========  ===========
insertion delay (595 ps)          597.8        596.4        597.0
skew (100 ps)                     92.4         100.7        106.1
setup after the step (SS)         -112.9 ps    -130.9 ps    -118.2 ps
hold after the step (FF)          -34.5 ps     -3.5 ps      +6.4 ps
================================  ===========  ===========  ===========

In 24e the gate's enable fault is gone (its worst path is a datapath one, ``u_allocator/page_slot[7][4]``, -119.7
ps) and hold is nearly met, but the balance still overshoots its target by about 20 ps in its third pass (556.6 to
576.9 ps), where the chains of sibling groups load the nets that they share, so the top's flops end at 517 to
580 ps and leave the partitions a window of only 34 ps. In 24f every partition landed in that window (490.9 to
590.6 ps), but one skid register (``u_refill_egress/g_skid[2].entry_data[39]``) moved from 580.2 ps at the
partition delays to 597.0 ps by the end of the step, after the setup and hold repair, and set both the insertion
and the skew. The changes of 24d to 24f are on main (commit 28eddf6) for the next tree step; the balance's
overshoot and that late register are still to be fixed.

Before each change the partition's tree step was run again in a scratch folder with the new scripts: every change
is off at the partition, and its 4_cts.odb is byte-identical.

5 Global routing
================

Global routing of 24c (``make repack-grt``, eight threads) ended its first route with no overflow, as run 23's
did, but needed more rip-up iterations to get there. The table counts the overflowing routing cells (gcells) in the
congestion reports every fifth iteration, and its last row gives the last rip-up iteration. In both runs the last
ones sit on the steering's nets at the spine's west edge (x 120 to 160 um, y 160 to 240 um).

=========  ======  ======
Iteration  Run 23  24c
=========  ======  ======
5          329     362
10         46      68
15         32      61
20         6       14
25         1       4
last       26      29
=========  ======  ======

The padding therefore did not lower the global demand there: the steering's wires fill those gcells, whatever
the spacing of its cells. The slew repair after the first route buffered 784 nets with 1,345 buffers (run 23: 792
and 1,331), and the incremental route after it took 68 minutes (4,091 s; run 23: 103 s). The stage took 2 h 21 min
in all, at a peak of 6.9 GB. Its own report after the repairs (reports/5_global_route.rpt, global route
parasitics):

=======================================  ===============================
Figure                                   24c after global routing
=======================================  ===============================
setup WNS / TNS (SS)                     -261.3 ps / -22.6 ns, 908 endpoints
hold WNS / TNS (FF)                      -143.8 ps / -7.1 ns, 371 endpoints
slew pins over the limit                 368
capacitance pins over the limit          0
overflow                                 0
=======================================  ===============================

Both worst paths come from the crowd at the west edge rather than from logic. The setup path ends at a
partition input (``u_part3/spill_data[455]``) whose input buffer sees a 1,352 ps slew from a net of the spill
drive bank that the repair left. The hold path is a clock net: the first net of ``u_allocator/u_steer/u_steer``'s
gated tree (8 loads, 77.8 fF) takes 159.9 ps of wire at a 479 ps slew on its global route, while its sibling
launch flop is clocked without it::

    clknet_0_u_allocator/u_steer/u_steer/bank_clk (net)
                      479.19  159.93  511.87 ^ clkbuf_3_0__f_u_allocator/u_steer/u_steer/bank_clk/A (BUFx16f_ASAP7_75t_L)

The tree step estimated that net with straight wires, so detours of the global route at the west edge reach the
clock tree itself.

6 Partition stamps
==================

The package change of commit 8345890 (``SPINE_SCAN_CHAINS``) changed the hash of the partition's synthesis, so
make would have rebuilt the frozen partition from synthesis. Synthesis of the partition and of its late change
was run again in scratch folders: 1_synth.odb is byte-identical in both (the late change's Verilog differs only in
source-path attributes), and the partition's tree step with this run's scripts gives a byte-identical 4_cts.odb.
The partition's stamps were renamed to the new hashes.

7 Detailed routing
==================

The detailed route of 24c ran at eight threads (the ORFS target do-5_2_route, outside make's stamps, since the
tree step scripts on main changed while it waited), with up to 41.4 GB of memory in its first pass. It was
stopped by the end of the session, so no routed database was written. The first pass ended at more violations
than run 22's, with end-of-line keep-out on M2 again the largest class:

=========  ==========  ==========
Pass       Run 22      24c
=========  ==========  ==========
0          111,191     119,293
1          45,579      99,888 at 30% (1)
=========  ==========  ==========

(1) the count at 30% of the second pass, when the route was stopped; run 22 had 93,087 at the same point.

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0      1  11889    778   5373    139   2418    162   1829     72    826     43    354
    eolKeepOut           0      0  32547      0   9481      0   6867      0   1593      0    222      0     36

The padding therefore did not ease detailed routing either; no marker report was written before the fifth pass,
so the markers' places were not read.

8 Open
======

- The steering's wires crowd the spine's west edge: global routing needs about 30 rip-up iterations there, its
  detours reach the clock tree (hold -143.8 ps) and the spill drive nets (setup -261.3 ps), and detailed routing
  had not converged there in run 22. The padding spread the cells but not the wires; the steering's connectivity
  and its place in the floorplan are the next thing to study.
- Tree step: the balance overshoots its target by about 20 ps, and one late skid register set insertion and
  skew in 24f (597.0 and 106.1 ps). 24c's own tree has the rail faults of section 4.
- The routed ECO stage (flow/eco.tcl) does not yet allow the HB delay cells for hold repair.
- Setup at placement (-110.8 ps) still misses the -45 ps target.
- 24c was routed from commit d3a9711's scripts; the tree step changes of 24d to 24f (commit 28eddf6) have not been
  routed.
