===============================================
Run 22: top global and detailed routing
===============================================

1 Run
=====

Run 22 routes run 20's top (RTL 7a053ac, run 20's placement and tree step, the partition views of run 17) in
detail. Global routing was run twice from run 20's tree step at eight threads, once with hold repair limited by
iterations (in the build folder) and once without hold repair (in a scratch folder, six threads), both with the
committed scripts of commit 5e2de49 except for comment lines of pre_global_route.tcl. The second result was
copied into the build folder with its logs and reports, and detailed routing ran there from it (``make
repack-route REPACK_CORES=8``).

2 Global routing
================

2.1 Hold repair after global routing
------------------------------------

Run 20's second attempt had stopped in the incremental global route after hold repair (GRT-0232). Its log shows
that the hold repair fixed the 2,153 endpoints down to -50.4 ps of total slack within about 950 iterations and
1,180 buffers, and then kept adding buffers for one scan input that it never changed::

        950 |       0 |    1174 |            0 |    +0.1% | -19.367 | -51.034 | u_allocator/u_ready/g_entry[62].u_entry/q[2]$_DFF_P_/SI
       2040 |       0 |     649 |            0 |    +0.2% | -19.367 | -50.447 | u_allocator/u_ready/g_entry[62].u_entry/q[2]$_DFF_P_/SI

The same flop input has +24.3 ps of hold slack at FF on placement parasitics (SI driven by
``u_spill_ingress/part_spill_slot[173]``, 8.3 ps of wire), so the miss follows the global route's parasitics of
that one net.

The hold repair was given a limit of 1,000 iterations (``GRT_HOLD_ITERATIONS``), and the global route's
arguments took ``-allow_congestion``. Neither helped: the repair went past iteration 2,000 as before, since
``-max_iterations`` does not bound the hold repair, and the incremental route after it stopped again::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

``-allow_congestion`` only reaches the first route. A third attempt in a scratch folder bounded the hold repair by
``-max_buffer_percent 1`` (about 1,470 buffers) and ran repair_design again between setup and hold repair. That
repair_design found 75 slew violations that the setup repair had left and fixed them with 97 buffers, but the hold
repair again went past 2,000 iterations on the same scan input, and the incremental route stopped with GRT-0232.
Hold is therefore not repaired at global routing (``GRT_HOLD_ITERATIONS = 0``) and is left to the
routed-database ECO stage, which reads extracted parasitics.

2.2 Result
----------

Without hold repair the stage ran in 43 minutes. The first route ended with no overflow (M3 the fullest at
47.8%, 2.73 m of wire). repair_design fixed 620 nets with 1,010 buffers, and setup repair went from -271.4 ps
to -103.0 ps in 150 iterations, as in run 20. After the incremental route of the repaired nets the stage's own
report reads:

===================================  ===============
Figure (global routing parasitics)   Value
===================================  ===============
setup WNS, SS                        -309.6 ps
setup TNS, SS                        -20.2 ns
setup endpoints failing              624
hold endpoints failing, FF           975 (-47.6 ps)
slew pins over the limit             661
capacitance pins over the limit      3
===================================  ===============

The worst path after the reroute runs through ``u_allocator/u_steer``, where an AND4x1 drives 55 fF with a
626 ps slew. The setup repair had judged it before the incremental route, and no repair runs after that route.

3 Detailed routing
==================

Detailed routing ran at eight threads with up to 46.2 GB of memory (an 8 GB swap file was added on the machine
as a guard). The violation count fell far more slowly than in run 12, and after the fourth pass by about a tenth
a pass:

=========  ==========  ==========
Iteration  Run 12      Run 22
=========  ==========  ==========
0          58,526      111,191
1          15,767      45,579
2          13,527      44,691
3          1,164       11,619
4          294         7,122
5          98          5,533
6          40          4,824
7          15          4,397
=========  ==========  ==========

At that rate the route would have needed dozens of further passes of six to nine minutes each, so it was
stopped in its eighth pass, after 2 h 55 min, and no routed database was written. The report after the fifth pass
(reports/asap7/repack/base/5_route_drc.rpt-5.rpt) places the markers in three spots:

============================================  ========  ==================================================
Area (x and y in um)                          Markers   Nets named in the markers
============================================  ========  ==================================================
120 to 140, 160 to 200 (spine's west edge)    2,581     ``u_allocator/u_steer`` (4,156 of 5,145 entries)
140 to 160, 0 to 20 (south strip)             1,823     buffer nets of the flow (3,002 of 3,637 entries)
                                                        and ``u_spill_ingress``
220 to 240, 160 to 180 (spine's east edge)    533       ``u_allocator/u_rank`` (788 of 1,061 entries)
============================================  ========  ==================================================

Most markers are end-of-line keep-out (2,460), shorts (1,465) and spacing on M2 to M4, the signature of pin
access in a crowded spot rather than of a lack of tracks: global routing had no overflow anywhere. At
placement the bins of the first spot were only 40% to 47% full but held about 2,000 to 2,500 cell pins in
100 um2, most of them ``u_steer``'s, next to the pins of the west partitions. The south strip holds the
hold buffers that the tree step put on the ``spill_data`` inputs (up to 11 BUFx2 on each of the 1,024 bits).

4 Not run
=========

The final stage, the ECO stage, the sign-off run, ``make check-tree`` on extraction and flat timing were not
run, since no routed database exists. The repack rows of signoff/pending stay those of runs 11 and 12.

