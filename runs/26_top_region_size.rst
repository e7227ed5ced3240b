====================================================
26 Top: the allocator's region sized for its routing
====================================================

1 Run
=====

Five placements of the top (``make repack-place``, four threads each, on run 25's netlist, commit 15107e1 with
the settings below given on make's command line) were compared with run 25e, and each was routed globally by a
probe of the session (``global_route`` with the flow's layer reserves and arguments on the placed database, no
repair, two threads). The commit that adds this record sets the chosen region in flow/repack/config.mk
(``ALLOCATOR_HEIGHT = 150.0``, ``ALLOCATOR_INSET = 7.0``), and its tree step was started in build folder repack32.

2 Cause
=======

Run 25's detailed route stalled inside the allocator's region (runs/25, section 8): 8,866 of the 9,272 markers
after pass 5 lay in its tiles, on the steering (``u_steer``), the rank logic (``u_rank``) and the loop's own cells,
and the global route had its overflow on the rank logic's horizontal wires. The region (112 by 130 um) held
61,865 cells at 72% of its rows, against 28% for the spine as a whole, so the global placer could not reach its
target density of 0.60 there. Run 25's inset had cleared the strip beside the partitions' pins; the crowd then
formed inside the region instead.

3 Placements
============

WNS and TNS from reports/place_summary.txt (OpenSTA at SS with ideal clocks):

======  =======================================================  ============  =========  =========
Run     Allocator region                                         Region full   WNS (ps)   TNS (ns)
======  =======================================================  ============  =========  =========
25e     inset 14 um, 130 um high                                 72%           -76.7      -3.04
26a     inset 14 um, 170 um high                                 55%           -119.3     -12.90
26b     inset 7 um, 150 um high                                  55%           -127.0     -9.54
26c     inset 14 um, 190 um high                                 50%           -135.5     -6.10
26d     as 25e, the steering (``u_steer``) outside the region    \-            -241.0     -11.58
26e     as 25e, the steering and rank logic outside the region   \-            -348.8     -19.76
======  =======================================================  ============  =========  =========

26d and 26e took the units out of the region by a probe change to flow/repack/unit_regions.tcl in a scratch
checkout, which is not kept. Left free, the steering moved to the west partitions' pins: 26d's densest bin (x 130,
y 120 um, 34.6 pins per um2) and its worst paths (``u_allocator/u_steer/u_steer/q[189]`` and its neighbours) are
the steering's. That is run 24's crowd again, so the steering stays in the region.

The worst path of 26b is the victim pick, ``u_allocator/u_steer/steer_valid`` to ``u_allocator/victim_count[3]``
(-127.0 ps). It is not wire-bound: two INVx1 drive 13.3 and 20.0 fF at 206 and 246 ps slew (104 and 184 ps of
delay), and a NOR2x1 drives 18 loads at 273 ps. The placement's repair sizes for slew and capacitance only, so
those gates wait for the setup repair after the tree step. 26c's worst paths are the same victim pick
(-135.5 ps) and the refill scheduler's read pointer. 26a's are the spill ingress staging banks
(``u_spill_ingress/g_staging[1].u_bank/q[190]``, -119.3 ps), which sit north and south of the taller region.

4 Cell pins
===========

``make pin-density`` on each placement (3_place.odb):

==========================  ========  ========  ========  ========  ========
Figure                      25e       26a       26b       26c       26d
==========================  ========  ========  ========  ========  ========
10 um bins over 2,500 pins  70        21        17        22        31
10 um bins over 3,000 pins  9         0         0         0         9
densest bin (pins per um2)  35.8      30.0      27.5      29.6      34.6
==========================  ========  ========  ========  ========  ========

Run 11's global route, which run 12's routed top kept, had 7 bins over 3,000 pins and 31.9 at most; run 25's
(third tree step) 15 and 35.9.

5 Global route probe
====================

==============================================  ==========  ==========  ==========  ==========
Figure                                          25e         26a         26b         26c
==============================================  ==========  ==========  ==========  ==========
last rip-up iteration                           8           9           8           8
overflowing gcells after iteration 5            75          411         32          236
wire length (um)                                2,266,508   2,357,823   2,336,864   2,340,451
==============================================  ==========  ==========  ==========  ==========

The probe has no clock tree and no repair buffers, so its counts are lower than the flow's (run 25's third tree
step: 16 iterations, 439 gcells after iteration 5) and serve only to compare placements. The taller regions
(26a, 26c) route worse than 25e although they are less full: the spill data and ``first_lane_match`` nets cross the
region east to west, and a taller region lays more of its rank logic across their rows. 26b widens the region
instead and has the fewest overflowing gcells.

6 Choice
========

26b: the region 7 um from the partitions' spine edges and 150 um high. It has the lowest pin density and the least
global-route overflow, for 3% more wire. Its placement WNS is 50 ps worse than 25e's, on gates that the placement
does not size for timing.

7 Tree step
===========

``make repack-cts REPACK_CORES=8`` on 26b (build folder repack32; the floorplan and placement stamps renamed to the
commit's hashes, since the command-line settings equal the committed ones). The first attempt stopped in the
legalization after the slew repair that precedes the balance::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [INFO DPL-0035]  wire23470
    [ERROR DPL-0036] Detailed placement failed.

The flow erases ``DETAIL_PLACEMENT_ARGS``, a placement setting, before the tree step, so the legalizations in
flow/pre_cts.tcl and flow/post_cts.tcl had the stock reach of about 27 um, and the repair's buffer on a long net
lay farther from a free row. ``CTS_DETAIL_PLACEMENT_ARGS`` (commit 7ecc47a) gives them the placement's reach of
120 by 60 um. The partition does not set it; its tree step, run again in a scratch folder, gave a 4_cts.odb
byte-identical to the frozen one, and its stamps were renamed. The second attempt ran in 28 minutes:

=================================  =====================  =====================
Figure                             25e, third tree step   26b
=================================  =====================  =====================
insertion delay (595 ps)           571.3                  571.5
skew (100 ps)                      90.0                   90.1
partitions' register window        493.5 to 554.5 ps      487.8 to 552.6 ps
setup after the step (SS)          -108.1 ps              -18.7 ps
hold after the step (FF)           +9.1 ps                -38.8 ps
hold endpoints before the repair   7,203                  6,098
HB cells in the database           7,510                  7,351
=================================  =====================  =====================

Insertion and skew are ``make check-tree TREE_STAGE=4_cts TREE_CORNER=slow`` on the placement estimate (clock
pin slew 81.2 ps at SS, SLVT 21.2%); setup and hold are the step's last lines (``worst slack max`` and ``min``).
Setup after the repair is 89 ps better than 25e's: the wider region's placement WNS was the unsized victim pick,
which the repair sized. The hold repair stopped with RSZ-0064 at -38.8 ps on
``u_refill_egress/refill_data[855]`` after 6,480 iterations, where 25e's reached its margin. Its closing message
reads "Inserted 142 hold buffers" and its table's buffer column falls and rises (781, 71, 769, 81 ...), so neither
is a count: the HB cells in the databases (a script of the session) are 7,351 in 26b and 7,510 in 25e. A first probe of the session (OpenSTA with the fast corner alone, the project SDC read twice, once
before the tree and once after) gave -88.6 ps on the scan inputs of the refill egress skid entries and passed
the repair's endpoint; its +134.1 ps on that endpoint's data input was a setup slack, not a hold slack. A second
probe loads the database as the tree step does (both corners, the SDC read once with the tree built,
``scan_en`` left free, the flow's false paths, placement parasitics) and agrees with the flow: -38.8 ps at FF on
``u_refill_egress/refill_data[855]``, +6.7 ps worst at SS, and +46.5 ps at FF on the skid entry scan input that
the first probe gave at -88.6 ps. Loaded the same way with the fast corner alone it gives -38.8 ps too, so the
first probe's figures came from its double reading of the SDC and are withdrawn. The -38.8 ps path runs from
``g_skid[0].entry_data[855]`` to ``refill_data[855]``. Its capture clock arrives 65.5 ps after its launch clock
at SS and 99.7 ps after it at FF: the launch side passes 16 BUFx2 balance cells (``clock_balance_750`` onwards,
17 to 18 ps each at SS, 9.5 to 10 ps at FF), the capture side the tree's wire-bound buffers
(``clkbuf_leaf_25_clk``, 143.6 ps at SS and 117.6 ps at FF). Its own logic takes 135.3 ps at SS and 71.2 ps at
FF, so it holds by 61.8 ps at SS and misses by 38.8 ps at FF. Balance chains of gate delay set against wire
delay keep their balance at one corner only.
The flow's own report of the step (reports/asap7/repack/base/4_cts_final.rpt, -388.5 ps
setup, -513.2 ps hold on ``spill_data[352]``) reads the SDC without the tree, as in every earlier tree step, and is
not used.

8 Global routing
================

``make repack-route REPACK_CORES=8`` on the tree step (build folder repack32, commit 7ecc47a's stamps). Pin access
took 6 min 10 s. The global route had no overflow after 9 rip-up iterations in 9 min 10 s (run 25's third tree
step: 16 iterations in 20 min 47 s), and its report after five iterations named 308 overflowing gcells (run 25:
439):

=====================================  =====================  =====================
Figure                                 25e, third tree step   26b
=====================================  =====================  =====================
rip-up iterations to no overflow       16                     9
gcells in congestion-5.rpt             439                    308
wire length                            2,580,205 um           2,641,920 um
setup WNS after the stage's repairs    -34.8 ps (270 ends)    -51.6 ps (415 ends)
=====================================  =====================  =====================

The repairs after the global route put 701 buffers on 404 slew violations and 57 more on 36 after the setup
repair. The setup repair stopped after its 150 iterations (RSZ-0062) at -51.6 ps, TNS -4.0 ns, led by
``u_refill_scheduler/read_pointer[6]``. The stage's own report (reports/asap7/repack/base/5_global_route.rpt)
gives -51.75 ps setup and -87.79 ps hold at FF, from ``g_staging[3]`` to ``g_drive[3]`` in ``u_spill_ingress``,
whose capture clock's last leaf net has 190 ps of slew and 63 ps of wire on the global route's layer estimate.
The flow does not repair hold after global routing (GRT_HOLD_ITERATIONS 0); the routed ECO stage does.

9 Detailed routing
==================

The detailed route started at once from the global route (``-droute_end_iter 64``, eight threads). Each pass's
count from the router's log, and run 25's third tree step for comparison (runs/25, section 8):

======  ============  =============  ==================
Pass    25e           26b            26b pass time
======  ============  =============  ==================
0       128,271       100,854        31 min
1       59,046        35,154         39 min
2       55,585        33,857         30 min
3       19,453        5,182          21 min
4       12,335        2,028          9 min
5       9,272         1,423          5 min
6       7,538         1,118          4 min
7       (stopped)     1,013          4 min
8                     921            4 min
9                     797            5 min
10                    545            5 min
11                    400            5 min
12                    360            6 min
13                    332            6 min
14                    291            8 min
15                    287            8 min
16                    287            9 min
17                    1,239          8 min
18                    591            22 min
19                    499            17 min
20                    330            12 min
======  ============  =============  ==================

The wider region did what run 26's probes said: every pass holds a fraction of run 25's markers, and after pass
5 only 1,423 were left against 9,272. From pass 6 each pass used one or two of the eight threads, since the
markers lay in one spot: 249 of pass 15's 287 lie in a box 6 by 6.5 um at x 152.6 to 158.7 um, y 200.4 to
206.9 um, all on ``u_allocator/u_steer`` nets, 118 on M2, 86 on M3 and 20 on M4 (end-of-line keep-out 144,
short 48, end-of-line spacing 40, metal spacing 36, cut spacing 18). 17 more lie on ``u_rank`` at x 220 to
240 um. The box holds 210 cells over 59% of its area (a script of the session on the global route's
database): 42 AO32x1 and 34 AO33x2, 29 OR4x1 and 18 OR5x1, the steering's lane selects, and 11 BUFx16f.
Counted over the region in windows of 8 um at 4 um steps, the window at x 156, y 200 um is the densest of 952,
at 21.0 cell pins per um2, 15.0 of them on cells with five or more signal pins. The power grid is the same
there as everywhere in the spine (M5 and M6 straps at 5.4 um). Pass 17 changed its rip-up settings and rose
to 1,239 markers, and passes 18 to 20 came back to 330, 298 of them in the same 20 um tile on the steering.
The route was stopped during pass 21, 4 h 17 min after its start, with no routed database; at 8 to 22 minutes
a pass on one or two threads, the 43 passes left to the router's limit of 64 would have taken longer than the
session. Run 27 pads the lane selects at placement (runs/27).

10 Open
=======

- The hold repair of 26b's tree step stopped at -38.8 ps at FF (25e: +9.1 ps) with about as many HB cells; the
  global route's report gives -87.8 ps at FF after its repairs.
- A detailed route that ends: 26b's stalls in one box of the steering's lane selects (section 9).
- Placement WNS of -127.0 ps against the target of about -45 ps; the victim pick's unsized gates lead, and the
  tree step's repair takes setup to -18.7 ps; the global route's repairs end at -51.6 ps.
