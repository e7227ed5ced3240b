======================================================================
28 Top: slot copies per position group and the ring reset synchronizer
======================================================================

1 Runs
======

The build folder of this machine started empty, so every level was built again from the committed files:

==============================================  =======  ============================================
Command                                         Threads  What it built
==============================================  =======  ============================================
``make final`` and ``make partition-eco``       6        the partition (runs 16 and 17)
``make partition-late``, its views              4        the late change (run 21)
``make repack-place`` and ``make repack-grt``   8        the top (run 28), stamps current at 318702c
==============================================  =======  ============================================

Run 28 is the first top of three RTL changes: one copy of every lane's slot for each group of eight positions in
the steering (commit 432ab02), the ring reset pin synchronized into ``clk`` in the register block (commit f7e3e8a)
and 74 spine scan chains (commit 1adde1a). Its floorplan, placement, tree and routing settings are run 27a's.

2 Partition rebuilt
===================

The partition build repeats runs 16 and 17 exactly at six threads:

====================================  ==================  ==================
Figure                                runs 16 and 17      this machine
====================================  ==================  ==================
final report, worst setup slack       +8.7 ps             +8.71 ps
ECO start (setup, hold, slew pins)    -7.1 ps, 2.0 ps, 1  -7.1 ps, 2.0 ps, 1
ECO end (setup, hold)                 12.8 ps, 10.0 ps    12.8 ps, 10.0 ps
ECO route, markers at the end         0                   0
sign-off setup and hold (SS, FF)      +8.8 ps, +5.3 ps    +8.8 ps, +5.3 ps
sign-off verdict                      OPEN (mutants)      OPEN (mutants), 29 passed
====================================  ==================  ==================

The package change of commit 1adde1a (``SPINE_SCAN_CHAINS``) is an input of the partition's synthesis stamp,
although the partition does not read it. The partition was synthesized again in a scratch folder with the new
package: 1_2_yosys.v, 1_synth.odb and both SDC files are byte-identical to the build's, so the partition's stamps
were renamed to the new hashes rather than built again. The same was done for the 78 chains of commit 382016c, for the
partition and for the late change's synthesis (``make late-synth`` in a scratch folder: 1_2_yosys.v, 1_synth.odb
and 1_synth.sdc byte-identical), and their stamps were renamed again.

``make check-tree LEVEL=lane_partition`` on the partition's sign-off layout with its extraction, one session a
corner::

    check_tree: lane_partition at slow ...
    check_tree: insertion_delay_ps                   306.8        350          pass
    check_tree: skew_ps                              73.3         100          pass
    check_tree: lane_partition at fast ...
    check_tree: skew_ps                              42.7         100          pass
    check_tree: lane_partition at typical ...
    check_tree: clock_pin_slew_ps                    43.4         60           pass

3 Cause
=======

Runs 26b and 27a stalled in detailed routing in one spot of the steering (runs/26, section 9, and runs/27,
sections 6 and 7). Each of the 32 position trees read the slot of every lane, so every one of the 192 slot nets
had 32 sinks spread over all trees. The placement therefore pulled all 32 trees to one centroid, and the
repairs' BUFx16f buffers of those nets stood at the same point and sent two dozen wires each out of a few square
microns on M2 to M5.

4 Fix
=====

Each group of eight positions reads its own copy of every lane's slot (``leaf_slot``, 32 gated banks of 6 flops
a group), so a slot net has eight sinks inside one group and the groups share no slot wire. The copies add 576
flops and 96 clock gates, and with the ring reset synchronizer the spine has 22,016 flops on ``clk`` (synthesis:
22,115 flops, 99 of them on ``ring_clk``), which needs 74 chains of at most 300.

5 Placement
===========

=============================================  ===============  ===============
Figure                                         27a              28
=============================================  ===============  ===============
WNS at detailed placement                      -123.7 ps        -204.1 ps
TNS at detailed placement                      -9.70 ns         -9.74 ns
cells                                                           117,297
densest 10 um bin (make pin-density)                            3,052 pins at (160, 190) um
=============================================  ===============  ===============

The placement separates the four slot groups, whose flops' centroids lie at (140.8, 196.0), (141.1, 230.7),
(172.6, 195.6) and (170.2, 230.8) um. The densest bin, between the two lower groups, holds 309 cells of the
steering and 154 of the spill ingress's drive banks. The worst path at placement runs from ``u_allocator/fill``
through the allocator's busy logic and an INVx1 that drives 111 ps of wire into ``u_spill_ingress/hold``.

A first ``make repack-place`` built the partition views during the same make that had named the floorplan
stamp, whose hash reads the abstract, after the missing abstract; ``make repack-grt`` then ran floorplan and
placement again under the right hash. Commit 318702c builds the views in a first make and the stage in a
second.

6 Tree step
===========

``make repack-grt`` ran the tree step first (flow/post_cts.tcl, 35 min). The chains and the tree::

    pre_cts: 342 clock gates resized to ICGx5_ASAP7_75t_L
    pre_cts: 47 clock gates wider than 40 um cloned into 103 more
    scan_stitch: 75 chains, 22115 flops, longest 298, shortest 99
    post_cts: u_part0 clk at 281.0 ps (167.8 before 4 delay buffers), its registers at 464.0 to 544.9 ps, top flops at 495.6 to 538.7 ps (SS)
    post_cts: u_part1 clk at 300.2 ps (263.4 before 1 delay buffers), its registers at 483.2 to 564.1 ps, top flops at 495.6 to 538.7 ps (SS)

The setup repair after the tree started at -311.1 ps (TNS -107.0 ns, 1,423 endpoints) and stopped at its 600
iterations at -66.0 ps, on ``u_allocator/u_steer/pair_count[0]``. The hold repair inserted 168 buffers and
stopped with RSZ-0064. The step's own last lines give -29.7 ps setup and -13.2 ps hold (27a: -16.4 and
-13.9 ps). ``make check-tree LEVEL=repack TREE_STAGE=4_cts TREE_CORNERS="slow fast"`` on the placement
estimate::

    check_tree: repack at slow, mode func, parasitics placement estimate
    check_tree: insertion_delay_ps                   564.1        595          pass
    check_tree: latest sink u_part1/clk (with its tree)
    check_tree: skew_ps                              100.5        100          FAIL
    check_tree: earliest sink u_part2/clk (with its tree), 463.7 ps
    check_tree: slvt_share_pct                       22.3         28.0         pass
    check_tree: repack at fast, mode func, parasitics placement estimate
    check_tree: skew_ps                              81.8         100          pass

The skew at SS is the spread of the partitions' registers, whose clock pins the step delays by four buffers on
the south pair and one on the north pair. ORFS writes its report of the stage (4_cts_final.rpt, -416.9 ps)
before flow/post_cts.tcl runs, so that report shows the tree before the balance, the chains and the repairs,
and it is not a figure of this run.

7 Global routing
================

The global route (``make repack-grt``, 45 min in all) removed its overflow after 11 rip-up iterations (26b and
27a: 9). Its report after five iterations names 377 overflowing gcells (26b: 308), 167 of them in the 20 um tile
at x 220, y 160 um, east of the steering, on the spill ingress's sideband and the partitions' refill data;
after ten it names 7. Total wire length 2,667,904 um. The repair after the route buffered 436 nets for slew (752
buffers), and the setup repair ended at -50.2 ps. The stage's report, 5_global_route.rpt:

=====================================  ===============================  ===============================
Figure                                 27a                              28
=====================================  ===============================  ===============================
setup at SS                            -144.3 ps, TNS -5.49 ns          -50.1 ps, TNS -6.43 ns, 463
                                                                        endpoints
hold                                   -51.6 ps                         -26.1 ps, 541 endpoints
pins over the slew limit               not recorded                     102 (669.4 ps worst, at the
                                                                        reset synchronizers' bypass)
pins over the capacitance limit        not recorded                     0
=====================================  ===============================  ===============================

The worst setup path now runs from ``refill_ready`` to ``u_refill_scheduler/read_pointer[6]``; the steering's
select paths, which led 27a's report at 477 ps of slew, are not among the worst. The worst hold paths are the
spill key inputs into the spill ingress's sideband bank, which the routed ECO stage repairs. Among the slew pins
are the slot copies' D pins (414 ps at ``g_slot_copy[0].g_lane[0].u_slot``), whose input now reaches four banks.

8 Steering buffers
==================

A script of the session (not part of the project) counts the buffers whose output drives eight or more pins of
``u_allocator/u_steer`` and bins them by 5 um tile, and by 10 um window at 5 um steps:

========================================  ================  ================
Figure                                    28, placement     28, global route
========================================  ================  ================
buffers driving 8 or more steering pins   566               809
most such buffers in one 10 um window     59 at (175, 175)  69 at (175, 170)
========================================  ================  ================

Nearly all of them are BUFx16f repair buffers (``wire*``, ``load_slew*``) on ``lane_local`` and ``lane_group``
nets, from the lane banks (``g_lane[*].u_lane``) that sit between the four groups. The slot copies took the slot
nets out of the old spot, and the groups moved apart by about 30 um, but each lane's one-hot position still
feeds the leaves of all four groups, so those nets now cross between the groups and their buffers meet at the
lane banks. 27a had ten BUFx16f within 4 by 8 um at its stall (runs/27, section 6); run 28 has about 70 within
10 by 10 um, so its detailed route was not started.

9 Placement probe 28b: the lane positions copied per group
==========================================================

A placement (``make repack-place``, eight threads, build folder p28b) of a scratch copy of the RTL in which each
group's bank of a lane holds the lane's place in the group as well as its slot (zero for a lane of another group),
so that a leaf of the trees is a 2-input AND of the group's own flops and ``lane_group`` and ``lane_local`` feed
only the trim's pairwise compare. The copy equals the RTL of commit 382016c (``leaf_place``,
1,024 more flops, 23,040 on ``clk``), except that it kept 74 spine scan chains, which placement does not read; commit 5cb2d89 then wrote the group
match as a named wire, with the same function, because Icarus could not elaborate it.
The probe script of section 8 on the database after the placement's repair (3_4_place_resized.odb) and on the
placed one:

========================================  ================  ================
Figure                                    28                28b
========================================  ================  ================
buffers driving 8 or more steering pins   566               50
most such buffers in one 10 um window     60 at (175, 175)  12 at (210, 235)
densest 10 um bin (make pin-density)      3,052 pins        2,696 pins
WNS at detailed placement                 -204.1 ps         -163.7 ps
TNS at detailed placement                 -9.74 ns          -26.13 ns
cells                                     117,297           120,518
========================================  ================  ================

The lane position nets need no repair buffers once each group has its own copy, and the window that held 60
buffers at the lane banks is gone; the densest window left (12, at x 210, y 235 um) is on other nets, outside the
steering. Placement timing has the same worst path (``u_allocator/u_free/nonempty`` into
``u_spill_ingress/hold``), and TNS rises with 385 failing allocator endpoints against 222. Neither the tree step,
the global route nor the detailed route has run on this RTL.
