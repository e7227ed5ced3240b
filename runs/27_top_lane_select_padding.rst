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
had their fewest markers after passes 15 and 16 (287 and 524), so the bound was set to 17 (commit ec50731), meant
as passes 0 to 16. The router's end iteration counts from 0 and includes the pass it names, so 17 runs passes 0 to
17, the eighteenth included (section 7). The only change is again DETAILED_ROUTE_END_ITERATION, so the global
route's stamp was renamed once more.

7 Detailed routing under the bound
==================================

``make repack-route REPACK_BUILD=<p27a> REPACK_CORES=8`` at commit db9ecbe, from the global route's database,
alone on the machine. The router ran passes 0 to 17 (``-droute_end_iter 17``) in 4 h 53 min (18,099 s for the
command; 45.7 GB peak) and gave the same count after every pass as the stopped route of section 6, up to and
including pass 17: 100,510 after the first, 524 after passes 15 and 16, and 3,462 after the eighteenth, pass 17,
when the router changed its rip-up settings. Eight threads repeat the route exactly. The antenna check after it
found no violation, and the stage wrote its database (5_route.odb) with the 3,462 markers. Pass times were up to
50% longer than in section 6 (pass 2 43 min, pass 16 18 min).

All 3,462 markers lie in x 140 to 180 um, y 180 to 220 um on ``u_allocator/u_steer`` nets (1,907 in the 20 um tile
at x 140, y 200 um, 879 below it, 361 and 314 in the two tiles east of them): end-of-line keep-out 1,646, short
810, end-of-line spacing 363, cut spacing 310, metal spacing 287, cut short 41. Pass 15's 524 were in the same
tiles, 395 of them in the one at x 140, y 200 um. Pass 17 spread the spot's markers over four times the area
rather than moving them.

8 Final report
==============

``make repack-final`` (ORFS's final report with the extracted parasitics, then the GDS merge) on the routed
database, reports/asap7/repack/base/6_finish.rpt:

=====================================  ================================================================
Figure                                 27a, routed (3,462 DRC markers)
=====================================  ================================================================
setup at SS                            -309.5 ps, TNS -44.1 ns, 1,275 endpoints
hold                                   -60.0 ps worst in the report, 295 endpoints
pins over the slew limit (320 ps)      10,535 (u_allocator/u_rank 3,383, u_allocator/u_steer 2,858
                                       by cell pins), worst 711.4 ps
pins over the capacitance limit        1
clock skew, clk (the report's)         402.3 ps: source latency 640.6 ps at a spill drive register,
                                       target 263.0 ps at u_part1's clock pin
=====================================  ================================================================

The worst setup path runs from ``u_allocator/u_steer/g_lane[23].u_lane/q[15]`` through its bank's INVx3 output
inverter into an AO33x2 lane select, whose input sees 711 ps of slew and which takes 446.6 ps, and on through
seven gates to ``u_allocator/u_steer/pair_count[0]``. The global route's report (section 5) had the same kind
of path at -144.3 ps with 477 ps of slew: the select nets' wires through the spot are longer after detailed
routing than the global route estimated, and no repair ran after the last incremental global route. The
report's skew line compares a register behind the tree's balance chains with a partition's clock pin, whose
registers sit behind the partition's own tree, so it is not the skew of the sinks. ``make check-tree LEVEL=repack
TREE_STAGE=6_final TREE_CORNER=slow`` on this layout with its extraction (the first extracted tree of the
current RTL) measures it over every sink::

    check_tree: partition_tree_max_ps                263.9        none         pass
    check_tree: insertion_delay_ps                   651.6        595          FAIL
    check_tree: latest sink u_allocator/u_a3_lane_bank/q[176]$_DFF_P_/CLK
    check_tree: skew_ps                              169.5        100          FAIL
    check_tree: earliest sink u_part1/clk (with its tree), 482.1 ps
    check_tree: clock_pin_slew_slow_ps               249.4        none         pass
    check_tree: slvt_share_pct                       21.7         28.0         pass

On the placement estimate the tree step had met insertion (571.7 ps) and skew (90.3 ps, section 4); the
extraction adds 80 ps to the latest sink and 79 ps to the skew, and the partitions' clock pins arrive at 183.0
to 263.9 ps against the plan's 245 ps.

This is not a layout that the ECO stage should take to sign-off: 10,535 slew pins and -309.5 ps are not the
last few violations. The cause is the spot of section 6, whose routing detours lengthen the lane select nets.

9 Probes for the ECO stage
==========================

The spread (flow/eco.tcl, eco_spread_cells, with the committed TILE 5 um, MARKERS 20, FACTOR 2, SITES 2), run by
a script of the session on 5_route.odb with the final DRC report, picks 1,250 cells in 13 tiles about (159.5,
199.7) um and moves all of them, by 9.75 um on average and 23.8 um at most (HPWL +0.5%). The legalization with
everything else locked fails (DPL-0036) unless the fill cells are removed first, which eco.tcl does before it
repairs; with MARKERS 100 and 300 it picks 648 and 472 cells.

Whether a detailed route on a loaded, routed database routes only the nets without wires was probed on the
platform's gcd example (built in a scratch folder, not part of the project): on a fresh load the router kept
every wire and rerouted only the three nets whose wires were destroyed (and the clock nets, under the probe's
own layer settings), after a global route of the changed nets too. Run 12's ECO route, which started at 61,795
markers after its first pass as a route from scratch would (runs/12, section 6), was its second call in one
session, after the first had stopped on DRT-1231 and eco_route.tcl had moved the cell and called it again. That
the retry is what made it reroute every net is read from that log and not proved; a DRT-1231 could not be
provoked on gcd.

10 Open
=======

- Run 27a is routed (build folder p27a, 5_route.odb and the final report's 6_final files) with 3,462 markers in
  one 40 by 40 um spot of the steering, -309.5 ps setup and 10,535 slew pins. The bound of 17 runs pass 17, where
  both 26b and 27a tripled their markers; passes 0 to 16 need 16, which flow/repack/config.mk now sets. The
  routed database and the figures of sections 7 and 8 are of commit db9ecbe (bound 17). The global route's stamp
  was renamed to the new hash (global_route.tcl does not read the bound); the route's was not, so the next
  ``make repack-route`` on p27a routes again and stops after pass 16 (about 4 h 40 min by section 6's times).
  A copy of the routed database, its extraction and reports is kept in the build cache (p27a_r17).
- The ECO stage on 27a (``make repack-eco``) has not run. It would repair 10,535 slew pins on the extracted
  parasitics, spread 1,250 cells by about 10 um (section 9) and route their nets, the repaired nets and every net
  that the DRC report names. That is not the last few violations that the stage is meant for.
- The cause sits in placement and repair, and a new top run would take it out there: the lane select nets of
  all lanes share one centroid, so their repair buffers and the lane selects land on one spot, and the routing
  detours through it lengthen the select nets past the slew limit after the last repair. Candidates, both
  untried: a fanout bound on the steering's select nets, so that repair builds buffer trees over clusters of
  sinks, or select registers duplicated per group of lanes in the RTL.
- The global route's report and its setup repair disagree (-144.3 against -46.3 ps); the routed layout agrees
  with the report's kind of path, not with the repair.

11 Layout
=========

Run 27a after detailed routing under the bound of 17 (``make picture LEVEL=repack PICTURE_STAGE=5_route
PICTURE_DATABASE=<p27a>/results/asap7/repack/base/5_route.odb PICTURE_FILE=doc/images/repack_route_27a.png
PICTURE_PIXELS=1600``), with the 3,462 markers in the west half of the spine at x 140 to 180 um, y 180 to 220 um.

.. image:: ../doc/images/repack_route_27a.png
