============================================================
27 Top: pin-dense steering cells padded (placement probe)
============================================================

1 Run
=====

A placement of the top (``make repack-place``, four threads, build folder p27a) from run 26b's floorplan, with a
scratch copy of flow/pre_detail_place.tcl that pads a cell only where its master has at least
``PLACE_PAD_MIN_PINS`` signal pins, given in the environment::

    PLACE_PAD_INSTANCES="u_allocator/u_steer/* u_allocator/u_rank/*" PLACE_PAD_SITES=1 PLACE_PAD_MIN_PINS=5

Commit ea5d1fd puts the copy in flow/pre_detail_place.tcl and the three settings in flow/repack/config.mk; the
copy and the settings equal the committed ones, so 27a's placement stamp was renamed to that commit's hash, and
its tree step (``make repack-cts REPACK_CORES=8``) was started in the same build folder.

2 Cause
=======

Run 26b's detailed route stalled in one box of 6 by 6.5 um on the steering (runs/26, section 9), which holds the
steering's lane selects (AO32x1, AO33x2, OR4x1, OR5x1) side by side. Run 24 padded every steering and rank cell
by two sites and broke the legalizer's padding in the narrower region (DPL-0033); padding only the cells with
five or more signal pins by one site asks for less room.

3 Result
========

=============================================  ===============  ===============
Figure                                         26b              27a
=============================================  ===============  ===============
cells padded                                   0                15,231
WNS at detailed placement                      -127.0 ps        -123.7 ps
TNS at detailed placement                      -9.54 ns         -9.70 ns
densest 8 um window in the region (pins/um2)   21.0 (156, 200)  21.0 (160, 216)
the window at (156, 200) um                    21.0             20.7
windows at 16 pins/um2 or more (of 952)        249              245
unique instance access patterns (pin access)   717              1,067
=============================================  ===============  ===============

WNS and TNS are reports/asap7/repack/base/place_summary.txt; the windows are a script of the session over the
placed databases (cell signal pins in 8 um windows at 4 um steps, from x 136 um and y 148 um to x 252 um and y 288 um). The
legalizer kept the padding (no DPL-0033) and placement timing is the same within 4 ps. The padding spaces the
cells inside the window but does not take pins out of it: the densest windows hold as many pins as before.
Whether the gaps let detailed routing reach the pins is not judged; the global-route probe measures demand, not
pin access.

The global-route probe of run 26 (runs/26, section 5; the flow's layer reserves, no clock tree, no repair, two
threads) on the placed database:

=============================================  ===============  ===============
Figure                                         26b              27a
=============================================  ===============  ===============
last rip-up iteration                          8                8
overflowing gcells after iteration 5           32               16
wire length (um)                               2,336,864        2,339,803
=============================================  ===============  ===============

The padding costs no wire and halves the probe's overflow after five iterations. Neither probe measures pin
access.

4 Tree step
===========

``make repack-cts REPACK_CORES=8`` on 27a took 31 minutes (the project's tree script 25 min 49 s of it). Insertion
and skew from ``make check-tree TREE_STAGE=4_cts TREE_CORNER=slow`` on the placement estimate, setup and hold
from the step's last lines (``worst slack max`` and ``min``):

=================================  =====================  =====================
Figure                             26b                    27a
=================================  =====================  =====================
insertion delay (595 ps)           571.5                  571.7
skew (100 ps)                      90.1                   90.3
clock pin slew at SS               81.2                   88.3
SLVT share (28%)                   21.2%                  21.1%
partitions' register window        487.8 to 552.6 ps      510.4 to 554.5 ps
partitions' clock pins at SS       not read               298.4 to 307.8 ps
setup after the step (SS)          -18.7 ps               -16.4 ps
hold after the step (FF)           -38.8 ps               -13.9 ps
hold endpoints before the repair   6,098                  7,026
=================================  =====================  =====================

check-tree passes every item. The hold repair stopped again with RSZ-0064, now at -13.9 ps on
``u_allocator/u_fill_base_bank/q[61]``. The partitions' clock pins (298.4 to 307.8 ps against the plan's 245 ps)
come from the delay buffers that centre their registers on the top's flops, as in run 25.

5 Global routing
================

``make repack-route REPACK_CORES=8`` on 27a's tree step. Pin access took 5 min 53 s and the global route 9 min 52 s;
it had no overflow after 9 rip-up iterations, as 26b. The whole stage took 30 min 30 s at 6.8 GB. Figures from
logs/asap7/repack/base/5_1_grt.log and reports/asap7/repack/base/5_global_route.rpt:

=====================================  =====================  =====================
Figure                                 26b                    27a
=====================================  =====================  =====================
rip-up iterations to no overflow       9                      9
gcells in congestion-5.rpt             308                    323
wire length                            2,641,920 um           2,658,909 um
slew repairs (buffers on nets)         701 on 404             711 on 406
setup WNS after the stage's repairs    -51.6 ps (415 ends)    -46.3 ps (430 ends)
setup WNS in the stage's report        -51.75 ps              -144.31 ps
hold WNS in the stage's report (FF)    -87.79 ps              -51.60 ps
worst slew in the stage's report       not read               499.8 ps (limit 320)
=====================================  =====================  =====================

The overflow after five iterations lies on the rank logic (144 of 323 gcells in the 20 um tile at x 220, y 160),
not on the steering box where 26b's detailed route stalled. The setup repair stopped after its 150 iterations
(RSZ-0062) at -46.3 ps, led by a clock gate enable in ``u_refill_egress``. The stage's report disagrees with
it: its worst path (-144.31 ps) ends on ``u_allocator/u_steer/pair_count[0]`` through
``u_allocator/u_steer/lane_group[33]``, an INVx3 driving 45 lane selects, whose far pins see 477 ps of slew and
152 ps of wire. The repair's last estimate did not show that net over the slew limit; the report's estimate,
made after the last incremental route, does. Its worst hold path (-51.6 ps at FF) runs from
``u_allocator/u_lane_bank`` to ``u_allocator/u_a3_lane_bank``, whose capture clock passes 78 ps of wire at
233 ps of slew under the bank's clock gate. Both are left to the routed ECO stage, which repairs slew,
capacitance and hold on extracted parasitics.

6 Detailed routing
==================

The detailed route started from the global route, with eight threads and the bound of 20 passes that commit
a4b378a sets (DETAILED_ROUTE_END_ITERATION), so that a stall like 26b's leaves a database for the ECO stage. The
global route had run under the previous commit's stamp; the only change between the two is that variable, which
global_route.tcl does not read, so its stamp was renamed to the new hash. Each pass's count and time from the
router's log, and 26b's for comparison (runs/26, section 9):

======  =============  =============  ==================
Pass    26b            27a            27a pass time
======  =============  =============  ==================
0       100,854        100,510        37 min
1       35,154         35,481         41 min
2       33,857         33,658         34 min
3       5,182          4,946          26 min
4       2,028          2,316          12 min
5       1,423          1,617          7 min
6       1,118          1,312          5 min
7       1,013          1,199          5 min
8       921            1,079          6 min
9       797            954            6 min
10      545            767            8 min
11      400            720            8 min
12      360            612            10 min
13      332            611            9 min
14      291            598            13 min
15      287            524            13 min
16      287            524            15 min
17      1,239          3,462          10 min
18      591            (stopped)
19      499                           
20      330                           
======  =============  =============  ==================

The padding did not help the detailed route: from pass 4 on, 27a has more markers than 26b at every pass, and
they lie in the same spot. Of pass 10's 767 markers, 741 lie in the box x 150 to 160 um, y 195 to 210 um on
``u_allocator/u_steer`` nets, on M2 (268), M3 (210), M4 (162) and M5 (37): end-of-line keep-out 364, short 180,
end-of-line spacing 85, metal spacing 61. Pass 5 had 720 of its 1,617 markers in the single 5 um tile at x 155,
y 200 um. A script of the session on the global route's database shows what sits in the 4 by 8 um at its
centre (x 155.5 to 159.5, y 199 to 207 um): beside 43 AO32x1, 23 AO33x2, 20 OR4x1 and 12 OR5x1 lane selects,
ten BUFx16f buffers that the repairs at placement and after global routing put on the lane select nets
(``wire*`` and ``load_slew*``, 14 to 27 sinks each), a clock buffer of the registers' tree and one of the tree's
CKINVDCx20 dummy loads. The select nets of all lanes fan out over the same lane selects, so the repairs' buffers
land at one centroid, and each sends two dozen wires out of the same few square microns on every layer from M2
to M5. Fill is not what sets it: the 2.5 um strips across the spot are 45 to 66% full, as
are the strips beside it that route clean, but the spot's markers reach M4 and M5, where cell pins are not.

Pass 17 changed its rip-up settings and rose to 3,462 markers, as 26b's did (1,239). The route was stopped during
pass 18, 23 minutes into it at 70% with 2,703 markers and 5 h 13 min after its start, so that the session's work
could land; it wrote no database. The pass times are the router's last elapsed time in each pass. Both 26b and 27a
had their fewest markers after passes 15 and 16 (287 and 524), so the bound is now 17 passes (0 to 16), whose last
state is the one the ECO stage would start from; by this run's times a route of 27a under that bound ends about 4 h
40 min after it starts from the global route's database. The only change is again DETAILED_ROUTE_END_ITERATION, so
the global route's stamp was renamed once more.

7 Open
======

- No routed database of 27a exists. Next, alone on the machine at the start of a session: its detailed route
  under the bound of 17 passes (``make repack-route REPACK_BUILD=<p27a> REPACK_CORES=8``; the global route's
  stamp is current), the final report and GDS (``make repack-final``), then the ECO stage (``make repack-eco``),
  which spreads the cells under the cluster of markers (commit 9af26ce), repairs slew, capacitance, setup and
  hold on the extracted parasitics with the HB delay cells, and routes the changed and marked nets again.
- The spread is probed only on placement: on the global route's database with pass 15's report (524 markers) it
  picks 401 cells in four 5 um tiles around x 159, y 202 um and moves all of them, by 5.1 um on average and
  11.7 um at most, and leaves the 4 by 8 um at the spot 18% full with 48 cells, while the 25 by 35 um around it
  stays 50% full. Whether its nets then route, and what it costs in timing, is not known: the ECO stage repairs
  before it spreads.
- The cause sits in placement and repair, and a new top run would take it out there: the lane select nets of
  all lanes share one centroid, so their repair buffers land on one spot. Candidates, both untried: a fanout
  bound on the steering's select nets, so that repair builds buffer trees over clusters of sinks, or select
  registers duplicated per group of lanes in the RTL.
- Setup after the global route's repairs is -46.3 ps (-144.3 ps in the stage's report, on a select net that the
  repair did not see over its slew limit), and hold -51.6 ps at FF in the stage's report.
