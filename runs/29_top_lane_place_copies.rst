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
``make repack-final REPACK_CORES=8``       8        final report and GDS, 15 min (section 6); again
                                                    at commit 65aff1b (section 8)
``make repack-eco REPACK_CORES=8``         8        stopped twice in its global route (section 9)
``signoff run``, both top configurations   7 and 5  1 h 40 and 1 h 55 min (sections 10 and 11)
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
vias. The final report, the ECO stage and the sign-off runs on this layout follow in sections 6 to 11.

6 Final report of the routed stage
==================================

``make repack-final REPACK_CORES=8`` (commit 8c4e62a) ran ORFS's final report on 5_route.odb in 13 min 41 s
(extraction of 1,867,663 wires, peak 6.8 GB) and merged the GDS. Its figures with the extracted parasitics, against
the global route's report (section 4):

=============================  ========================  ========================
Figure                         Global route (estimate)   Final report (extracted)
=============================  ========================  ========================
setup WNS at SS                -120.9 ps                 -181.3 ps
setup TNS                      -2.67 ns                  -26.63 ns
setup violations               \-                        900
hold WNS at FF                 -76.2 ps (303 endpoints)  -78.7 ps (684)
pins over the 320 ps slew      130                       32 in the violator list
capacitance violations         0                         0
=============================  ========================  ========================

The report's "max slew violation count" is 7,391, while its violator list against the 320 ps limit names 32 pins;
the count was not traced further. The worst setup path runs from ``u_spill_ingress/u_sideband/q[526]`` through
``first_lane_match[491]`` and a BUFx2 repair buffer with 32 sinks (253 ps of slew) into the rank, whose last
NOR2x1 drives 35.7 fF (379 ps of slew) into ``u_allocator/u_lane_bank/q[151]``: slew that no repair has touched
since the tree step. The worst slew pins are the reset synchronizers' bypass gates on ``test_mode`` (828.8 ps), a
repair buffer of the rank (635.6 ps) and the two scan port buffers of ``u_part2`` (538.9 and 522.9 ps). The worst
hold path runs from the steering's ``q[335]`` into ``u_spill_ingress/part_spill_sel[111]``. All of these are left to
the ECO stage.

7 Clock tree on the routed layout
=================================

``make check-tree LEVEL=repack TREE_STAGE=6_final TREE_CORNERS="slow fast typical"`` with ``TREE_DATABASE`` and
``TREE_SPEF`` set to the routed stage's 6_final.odb and 6_final.spef (the ECO stage may not change the tree):

====================  ==============  ===========  ===========  ===========  ============
Figure                Tree step (SS)  Routed (SS)  Routed (FF)  Routed (TT)  Target
====================  ==============  ===========  ===========  ===========  ============
insertion delay       562.0 ps        634.9 ps     458.1 ps     522.6 ps     595 (SS)
skew                  116.0 ps        198.1 ps     159.8 ps     170.5 ps     100 (SS, FF)
clock pin slew        \-              110.1 ps     105.4 ps     106.3 ps     60 (TT)
SLVT share            23.2%           23.6%        23.6%        23.6%        at most 28
====================  ==============  ===========  ===========  ===========  ============

Insertion delay fails at SS, skew at SS and FF, and clock pin slew at typical (worst at
``u_spill_ingress/g_drive[0].u_bank/q[27]``).

The latest sink is ``u_allocator/a1_mask[28]`` at 634.9 ps and the earliest ``u_part1``'s clock pin with the
partition's own tree behind it (183.0 to 263.9 ps in its slow view), at 436.8 ps at SS. So the extracted tree is
73 ps later than the tree step's estimate at its latest sink, and the partitions' delay chains, balanced on the
estimate, no longer match it; where the difference sits along the tree (the top's wires or the partitions' delay
cells) was not measured.

8 Supply pins of the tree's buffers
===================================

A sign-off run on this layout before the ECO (``signoff run signoff/repack.toml -D layout=base -j 4``, stopped
after the checks below when the final report was run again) failed grid on 9,992 supply pins that are on no net
and ir on the same cells (4,996 instances: every BUFx16f, BUFx2, BUFx4, BUFx12f and BUFx24 of the clock trees).
ORFS's final report ties supply pins with ``global_connect``, which passes over instances marked dont_touch, and
the tree step marks the tree's buffers so (post_cts.tcl, ``CLOCK_TREE_FIRM``); with the mark lifted, one
``global_connect`` ties them. flow/repack/pre_final_report.tcl now ties them with the mark lifted and marks them
again, and stops if any supply pin is left on no net (commit 65aff1b). In the same stopped run rtl found every
register and macro input equal to the RTL (7 of 8 items passed; the eighth is the pending row ``repack:rtl``,
which no longer fails), and design, structure, equiv, placement, coverage, bench, size and power passed; the other
checks did not finish.

9 ECO stage (stopped)
=====================

``make repack-eco REPACK_CORES=8`` was started twice on this layout, and stopped both times in the incremental global
route of flow/eco.tcl, before any detailed routing.

The repair steps ran to the same figures both times (the ECO step's own ``eco`` lines, with the routed stage's SPEF;
nets that the repair changed are counted with the resizer's estimate):

======================  ==========  =========  ==========  ===========
Step                    Setup (SS)  Hold (FF)  Slew (SS)   Capacitance
======================  ==========  =========  ==========  ===========
start                   -181.3 ps   -78.2 ps   \-          \-
repair_design           -181.3 ps   -78.2 ps   357 pins    0
repair_timing -setup    -32.3 ps    -78.2 ps   334         0
repair_timing -hold     -32.3 ps    -7.9 ps    331         0
======================  ==========  =========  ==========  ===========

- ``test_mode`` got its buffer beside its pin. repair_design found 800 slew violations and inserted 852 buffers in
  792 nets (60 cells resized) in 38 s. Setup repair (7 min) worked on 31 of 622 violating endpoints (5%, the
  flow's ``-repair_tns 5``) and several of its buffering moves failed (RSZ-0075 on rank drivers). Hold repair
  inserted 27 buffers and ended at -7.9 ps (RSZ-0064).
- 4,666 cells were new, resized or moved, and legalized with no failure (largest move 12.9 um); 9,324 nets were to
  be routed again, 5,570 of them with their wires destroyed.
- The incremental global route then rerouted 7,760 nets. The first attempt was still in it after 1 h 20 min. The
  second, with ``-congestion_iterations 3`` added to the call (commit 1d8ced1, reverted in 6a1eed4), was at maze
  iteration 23 after 14 minutes (the iteration argument of ``FastRouteCore::mazeRouteMSMD``, read in a debugger
  attached to the process), so the router does not honour that cap in incremental mode, as the flow's notes on
  ``GRT_HOLD_ITERATIONS`` already say of the hold repair's incremental route. Its overflow cannot reach zero: the
  grid's usage is rebuilt from the routed wires, which exceed the global router's capacity in places. The second
  attempt was stopped after about half an hour in this step, when the sign-off runs of section 10 needed its memory.

Run 12's ECO of run 11 went through the same step with 1,199 changed cells.

A probe then ran flow/eco.tcl in a scratch variant (``eco_probe``) with the incremental pair replaced by one
``global_route -allow_congestion -congestion_iterations 30`` after the repairs (the script's copy under the build
folder, not committed). The repairs gave the same figures. The global route routed only the 9,324 nets without
wires (455,695 um), ran its 30 extra iterations and ended in 19 min with 661 gcells of overflow (``-allow_congestion``
keeps the result). In the written database 141,359 of 141,441 signal nets have guides and every net with more than
one pin has them, so the nets that keep their wires keep their guides too. flow/eco.tcl now takes that way where the
level sets ``ECO_FULL_GLOBAL_ROUTE`` to 1, as the top does (flow/repack/config.mk); the partition's ECO is unchanged
(section 12). Detailed routing of the probe's database was not run.

10 Sign-off run of the routed top before the ECO
================================================

``signoff run signoff/repack.toml -D layout=base -j 7 --record`` (signoff 1.6d) judged the routed stage's 6_final
files, made by the final report of commit 65aff1b (supplies of the tree's buffers tied), in 1 h 40 min, beside a
run of ``signoff/repack_late.toml -D layout=base -j 5``, on the files of commit 1d8ced1 (pending rows as they stood
before this record's commit). It ended::

    SIGNOFF FAIL repack (not signed off): 22 passed; failed: rtl, frozen, routing, ir, levels; open: slack,
    clocks, electrical; not applicable: antenna, rebuilt, faults, record

===========  ======  ================================================================================
Check        Result  Figure or first failing item
===========  ======  ================================================================================
rtl          fail    every register and macro input equal to the RTL; the item that fails is the pending
                     row ``repack:rtl``, under which nothing fails any more (the row is removed)
routing      fail    no fault found; the item that fails is the pending row ``repack:routing`` (removed)
frozen       error   ``frozen.start is the final layout itself``: with ``-D layout=base`` the layout judged
                     is the ECO's starting point, so this check cannot run
levels       fail    the partition's sign-off report names ``rtl/repack_pkg.sv`` with its content before
                     commit 382016c (the spine's scan chain count; the partition's synthesis is
                     byte-identical under both, as that commit records), so it is no longer current
ir           fail    static drop 3.85% on VDD and 3.91% on VSS against 2%, in ``u_part0`` near
                     (61.6, 120.6) um, with 439 mW in all; not traced
slack        open    setup -181.3 ps at SS on 840 of 51,250 endpoints, output setup -105.9 ps on 5 scan
                     outputs, hold -78.2 ps at FF on 937 endpoints (-48.6 ps at SS on 35); shift-mode
                     setup passes
electrical   open    7,391 pins over the 320 ps slew limit at SS (1,376 typical, 948 FF), none over the
                     capacitance limit; worst the reset synchronizers' bypass gates on ``test_mode``
clocks       open    port register skew 92.1 ps at SS against 45.5 ps (12 of 3,407 port registers);
                     clock pin slew 106.3 ps typical on 47 of 23,139 pins against 60
===========  ======  ================================================================================

The other 22 checks passed: structure, crossings, equiv, lvs (7 of 7), drc, gatesim (24 of 24), bench (16 of 16),
coverage, mutants (2 of 2, survivor 13 in the partition's write queue), size (cells inside the partition not
counted), grid (after commit 65aff1b; the first, stopped run before it had failed on the tree buffers' supply
pins), power, parasitics, corners, macros, placement, sdc, exceptions, constrained, goals, design and lock. The
record wrote 16 figures to runs/signoff.csv: 2,406,690 um of wire, 439.2 mW, 21,251 um2 of cell area, 115,586
synthesized cells and 105,524 timed endpoints among them.

The slack, electrical and hold items are those that the ECO stage repairs, and the clock items come from the
tree of section 7, which the ECO may not change. Both partition sign-off runs were started again on the current
files after this run, for the levels check (section 11).

11 The late change's top, and the partitions again
==================================================

``signoff run signoff/repack_late.toml -D layout=base -j 5`` ran beside section 10's run on the same layout, with the
late partition's views, and ended::

    SIGNOFF FAIL repack_late (not signed off): 22 passed; failed: frozen, ir, drc, lvs, slack, clocks, electrical,
    record; open: levels; not applicable: antenna, rebuilt, faults

Slack, electrical, clocks and frozen give section 10's figures and causes (output setup -123.3 ps on 8 scan
outputs, hold at FF on 841 endpoints, 7,389 pins over the slew limit at SS); ir reads 3.90% and 3.97%. lvs and drc
failed on ``gds/cells``: ``lane_partition is not drawn as in its library``, since the top's GDS holds the frozen
partition's layout. ``make repack-late-gds REPACK_LATE_LAYOUT=base`` (commit 8e92d23) now merges the top's
6_final.def with the late partition's GDS in 28 s, and repack_late.toml judges that GDS; ``signoff run
signoff/repack_late.toml -D layout=base --only lvs,drc -j 6`` on it passed lvs (7 of 7 items) and drc (3 of 3,
320 sampled windows) in 54 min. record fails because
runs/signoff.csv has no row for repack_late, which only a whole run with ``--record`` writes (pending row
``repack_late:record``).

The levels check of both top runs found the partitions' sign-off reports out of date (``rtl/repack_pkg.sv``
changed since). ``signoff run signoff/lane_partition.toml -j 4`` and ``signoff run signoff/lane_partition_eco.toml
-j 4`` were run again on the current files and both ended as before, SIGNOFF OPEN with 29 checks passing and only
mutants open (23 and 25 of 30 caught). ``--only levels`` of both top configurations then reads OPEN (listed at the
partition's level) instead of FAIL.

12 The partition's ECO under the changed script
===============================================

flow/eco.tcl is also the partition's ECO and late change repair script, so its change renames their stamps. The
partition sets no ``ECO_FULL_GLOBAL_ROUTE``. Its ECO placement step (variant ``eco``) and the late change's second
repair round (``late_fix``) were run again in scratch variants with the changed script, four threads each: both
wrote a 5_4_eco_placed.odb byte-identical to the frozen one (sha256 fce83dec... and 683b6322...), so the stamps of
those stages and of the routes after them were renamed to the new hashes instead of routing again.
