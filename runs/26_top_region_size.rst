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

8 Open
======

- The hold repair of 26b's tree step stopped at -38.8 ps (25e: +9.1 ps) with about as many HB cells.
- Global route and a full detailed route of 26b's tree step (build folder repack32, stamps current for commit
  7ecc47a).
- Placement WNS of -127.0 ps against the target of about -45 ps; the victim pick's unsized gates lead, and the
  tree step's repair takes setup to -18.7 ps.
