==============================================================
29 Top: the lane place copies through the tree and both routes
==============================================================

1 Runs
======

Run 29 is the first top of the RTL of commit 382016c (with 5cb2d89, the same function): every group of eight
steering positions holds its own copy of each lane's slot and of the lane's place in the group, 23,040 flops on
``clk`` and 78 spine scan chains. Its floorplan, placement, tree and routing settings are runs 27a's and 28's.
The partition and the late change are those built in run 28 (runs/28, section 2); their stamps are unchanged.

=========================================  =======  ==================================================
Command                                    Threads  What it built, time
=========================================  =======  ==================================================
``make repack-grt REPACK_CORES=8``         8        synthesis to global route, 2 h 20 min, commit 155ca02
``make repack-route REPACK_CORES=8``       8        detailed route, 3 h 26 min (section 5)
=========================================  =======  ==================================================

Commit 155ca02 changes only the ECO bench's seed (eco/eco.mk), which no top stage reads; the top's stamps are
those of commit 5cb2d89.

2 Placement
===========

``make repack-grt`` placed the new netlist (reports/asap7/repack/base/place_summary.txt):

=============================================  ===============  ===============  ===============
Figure                                         28               28b (probe)      29
=============================================  ===============  ===============  ===============
WNS at detailed placement                      -204.1 ps        -163.7 ps        -264.3 ps
TNS at detailed placement                      -9.74 ns         -26.13 ns        -19.06 ns
failing endpoints in u_allocator               222              385              344
cells                                          117,297          120,518          120,417
spine standard cell area                       17,771 um2       18,215 um2       18,218 um2
buffers driving 8 or more steering pins        566              50               53
most such buffers in one 10 um window          60               12               9 at (215, 235)
=============================================  ===============  ===============  ===============

The buffer counts come from the probe script of runs/28, section 8, on 3_place.odb. The worst path is the same
kind as run 28's: from ``u_allocator/fill[7][5]`` through the allocator's busy logic and an INVx1 that drives
16.8 fF (263 ps of slew) into ``u_spill_ingress/hold``. The placement's repair does not size for timing; the tree
step's repair does (section 3). Probe 28b and run 29 have the same RTL apart from the chain count, which
placement does not read, and differ by 100 ps of WNS at placement; both sit behind the same INVx1 stage, whose
wire the placement's spreading sets.

3 Tree step
===========

The tree step (flow/post_cts.tcl, 39 min 49 s)::

    pre_cts: 342 clock gates resized to ICGx5_ASAP7_75t_L
    pre_cts: 43 clock gates wider than 40 um cloned into 98 more
    scan_stitch: 79 chains, 23139 flops, longest 296, shortest 99
    post_cts: partition register window 471.0 to 536.0 ps, target 503.5 ps
    post_cts: u_part0 clk at 281.2 ps (167.6 before 4 delay buffers), its registers at 464.2 to 545.1 ps, top flops at 476.4 to 530.6 ps (SS)
    post_cts: u_part1 clk at 263.0 ps (263.0 before 0 delay buffers), its registers at 445.9 to 526.9 ps, top flops at 476.4 to 530.6 ps (SS)
    post_cts: u_part2 clk at 279.3 ps (165.6 before 4 delay buffers), its registers at 462.3 to 543.2 ps, top flops at 476.4 to 530.6 ps (SS)
    post_cts: u_part3 clk at 298.1 ps (261.1 before 1 delay buffers), its registers at 481.1 to 562.0 ps, top flops at 476.4 to 530.6 ps (SS)

The setup repair after the tree started at -329.3 ps (TNS -122.5 ns, 1,395 endpoints) and ended at -15.8 ps after
its 600 iterations. The hold repair inserted 33 buffers and stopped with RSZ-0064. The step's own last lines:
worst slack max -15.92 ps, min +3.09 ps (run 28: -29.7 and -13.2 ps). ``make check-tree LEVEL=repack
TREE_STAGE=4_cts TREE_CORNERS="slow fast"`` on the placement estimate::

    check_tree: repack at slow, mode func, parasitics placement estimate
    check_tree: insertion_delay_ps                   562.0        595          pass
    check_tree: latest sink u_part3/clk (with its tree)
    check_tree: skew_ps                              116.0        100          FAIL
    check_tree: earliest sink u_part1/clk (with its tree), 445.9 ps
    check_tree: slvt_share_pct                       23.2         28.0         pass
    check_tree: repack at fast, mode func, parasitics placement estimate
    check_tree: skew_ps                              76.3         100          pass

The skew at SS is set by the partitions alone: their registers span 81 ps behind the clock pin (183.0 to 263.9
ps in the views), so the four clock pins must lie within 19 ps of each other for 100 ps. The step aims each pin at
280.1 ps, and a BUFx4 delay step is 26 to 37 ps here: u_part1 stays 17 ps early without a step and u_part3 lands
18 ps late with one, 35 ps apart (run 28: 19.5 ps apart, 100.5 ps). A step that fine needs a second, shorter delay
cell for the last step (PARTITION_CLOCK_DELAY_CELLS takes a list, coarse first); that is a change to the tree
step and was not made in this run, whose route it would have thrown away.

4 Global routing
================

The global route removed its overflow after 18 rip-up iterations (run 28: 11) in 33 min 35 s; the whole stage took
1 h 5 min at 6.7 GB. Its congestion reports name 933 overflowing gcells after five iterations (run 28: 377), 703 of
them in the 20 um tiles at x 220 um, y 140 to 220 um, 32 after ten and 11 after fifteen. That box is half full of
cells (814 of 1,600 um2), 3,576 of its 5,913 cells from ``u_allocator/u_rank`` and 1,329 from the steering. Total
wire length 2,720,294 um (run 28: 2,667,904 um). The repair after the route buffered 430 nets (736 buffers), the
setup repair ended at -41.9 ps, and a second design repair added 86 buffers. The stage's report,
5_global_route.rpt:

=====================================  ===============================  ===============================
Figure                                 28                               29
=====================================  ===============================  ===============================
setup at SS                            -50.1 ps, TNS -6.43 ns           -120.9 ps, TNS -2.67 ns
hold at FF                             -26.1 ps, 541 endpoints          -76.2 ps, 303 endpoints
pins over the slew limit               102                              130
pins over the capacitance limit        0                                0
buffers driving 8 or more steering     809, at most 69 in 10 um         370, at most 15 in 10 um
pins
=====================================  ===============================  ===============================

The worst setup path is a scan port: ``u_part2/scan_out[1]`` drives 41.9 fF of wire to the port buffer
``output3123`` (525 ps of slew at its input) on its way to ``scan_out[33]``; the register paths end near the setup
repair's -41.9 ps. The worst hold paths run from the steering's lane selects into ``u_spill_ingress``'s
``part_spill_sel`` registers (-76.2 ps), which the routed ECO stage repairs. The worst slew pins are the reset
synchronizers' bypass gates (651 ps, as in runs 11 and 12), the two scan port buffers and the rank's select
gates (up to 395 ps).

5 Detailed route
================

``make repack-route REPACK_CORES=8`` started from the global route at 06:14 with the bound of passes 0 to 16,
alone on the machine. It ended after pass 14 with no marker, in 3 h 16 min for the command (3 h 26 min
for the step, peak resident set 48.0 GB by the step's own figure). Pin access took 6 min 39 s. The router's count after each pass and the pass's time, with
27a's (runs/27, section 6):

======  =============  =============  ==================
Pass    27a            29             29 pass time
======  =============  =============  ==================
0       100,510        106,358        38 min 46 s
1       35,481         39,020         51 min 43 s
2       33,658         35,127         41 min 22 s
3       4,946          4,928          29 min 18 s
4       2,316          1,308          9 min 17 s
5       1,617          453            3 min 48 s
6       1,312          238            2 min 18 s
7       1,199          166            1 min 45 s
8       1,079          128            2 min 10 s
9       954            113            2 min 46 s
10      767            78             2 min 26 s
11      720            27             4 min 12 s
12      612            16             55 s
13      611            16             45 s
14      598            0              3 min 51 s
======  =============  =============  ==================

Pass 0's markers are spread over the spine's lower layers (M2 30,378 end-of-line keep-out and 10,444 shorts,
M3 7,622 and 4,355), not held in one spot; pass 1's are two thirds on M2 and M3 (M2 11,034 end-of-line keep-out,
2,815 shorts; M3 3,813 metal spacing, 3,703 end-of-line keep-out). The counts follow 27a's to within 10% in
passes 0 to 3. From pass 4 on the route leaves 27a behind: 27a's markers collected at the steering and stayed above
500, while run 29's fell to 453 after pass 5 and to none after pass 14. Pass 5's report (5_route_drc.rpt-5.rpt) has
225 of its 453 markers in the 20 um tile at x 240, y 140 um, 126 of them in the 5 um tile at x 245, y 150 um, on
M2 to M5, on ``u_allocator/u_rank`` repair nets and ``first_lane_match``; that 10 um box holds 432 cells, 361 of
them the rank's, and is half full. None lie in the steering spot of 26b and 27a.

The router's resident set rose to 47.4 GB of the machine's 49.5 GB in pass 1 (its own peak figure, 46.9 GB),
against 45.7 GB for 27a. A 16 GB swap file was added to the machine (outside the project) during pass 1 so that
the route would not be killed; the router did not use it (0 B of swap in use at every later check).

The antenna check after the route found no net or pin violation, so no antenna repair ran, and the stage filled
the rows and wrote 5_route.odb. Total wire length 2,406,688 um (global route's estimate 2,720,294 um), 2,054,389
vias. The final report, the ECO stage and the sign-off runs have not run on this layout.
