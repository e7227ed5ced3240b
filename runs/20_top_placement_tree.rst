=============================================
Run 20: top placement and clock tree
=============================================

1 Run
=====

Run 20 is the top of RTL 7a053ac (run 19's netlist and floorplan) with a new stop for global placement and a
rebuilt clock tree step, on the partition views of run 17. Placement and the tree step were first tried in
scratch folders with the same netlist, floorplan and views, and the chosen placement was made with the committed
settings at four threads (``make repack-place``, whose stage files equal the scratch run's at that count).

2 Placement
===========

2.1 Cause
---------

Run 19 placed at -394.4 ps, while a scratch placement of the same netlist gave -82.8 ps. Both ran the same
global placement up to about iteration 350. The scratch run then stopped on a divergence warning and went back
to its snapshot of least wire length::

    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  355 overflow: 0.211 HPWL: 1745816543

Run 19 went on to the stock 10% overflow, and its last 20 iterations spread the cells by 12% of wire length::

      360 |   0.1454 |  1.793902e+06 |   +6.02% |  1.35e-05 |
      370 |   0.1165 |  1.890707e+06 |   +5.40% |  1.97e-05 |
      381 |   0.0995 |  1.959743e+06 |          |  3.11e-05 |

The spreading pushed the long-wire buffers of the scan inputs into the far corners of the south strip. The worst
path of run 19 ran from ``scan_in[1]`` through a BUFx16f at (378.6, 1.9) um and back to ``u_part0``, 600 ps of
wire for a port beside the spine.

2.2 Fix and result
------------------

Global placement now stops at 20% overflow (``GLOBAL_PLACEMENT_ARGS = -overflow 0.2``). The legalizer then moves
no cell by more than 38.3 um. A second idea, a target density of 0.70 instead of 0.60, was tried in the same
way and dropped.

The table gives timing at detailed placement (OpenSTA, SS, ideal clocks, placement parasitics, run 17's views).

===============================  ===========  ===========  ===========  ===========
Figure                           Run 19       Scratch      Run 20       Density 0.7
===============================  ===========  ===========  ===========  ===========
global placement stop            10%          21% (1)      20%          10%
legalized wire length            1.980 m      1.776 m      1.797 m      1.923 m
setup WNS                        -394.4 ps    -79.7 ps     -156.9 ps    -470.3 ps
setup TNS                        -91.2 ns     -4.9 ns      -28.5 ns     -33.7 ns
===============================  ===========  ===========  ===========  ===========

(1) the snapshot that the divergence check went back to.

The worst endpoints of run 20 are the allocator's A2 fill loop (``fill[0][0]`` -156.9 ps, 362 failing endpoints
in ``u_allocator``), ``lane_valid`` (-149.9 ps) and the ready tracker (-148.6 ps). The scan ports miss by at most
80 ps. The target at placement (about -45 ps) is not met.

3 Clock tree
============

3.1 Wire estimate
-----------------

The top's config named flow/set_rc.tcl (clock wires at M5's 19 ohm/um) as ``SET_RC_TCL``, but the flow reads its
estimates from ``LAYER_PARASITICS_FILE``, so the tree step of every earlier top run built and balanced the tree
on the platform's 51 ohm/um. On run 12's routed top, the clock pin arrivals at SS compare as follows (OpenSTA,
every register clock pin of the top).

==========================  ==========  ==========  ==========  ==========  ==========
Parasitics                  Earliest    Mean        90%         Latest      u_part1/clk
==========================  ==========  ==========  ==========  ==========  ==========
extracted (SPEF)            128.6 ps    555.6 ps    634.2 ps    699.4 ps    353.3 ps
platform, 51 ohm/um         189.3 ps    624.7 ps    704.6 ps    781.9 ps    396.0 ps
M5, 19 ohm/um               154.7 ps    529.6 ps    609.5 ps    681.1 ps    321.0 ps
26 ohm/um, 0.172 fF/um      165.5 ps    557.2 ps    637.4 ps    711.6 ps    342.9 ps
==========================  ==========  ==========  ==========  ==========  ==========

The top now takes flow/repack/set_rc.tcl, with the last row's values, as its ``LAYER_PARASITICS_FILE``. The
partition's config has the same unused line; its tree was balanced on the platform's estimate and its figures
are from extraction.

3.2 Balance
-----------

Three faults of clock_balance.tcl showed on run 20's placement.

- A group was a whole gated bank or the tree builder's whole register tree, whose own sinks spread over up to
  200 ps, so one chain at its root could not close it (run 19's tree ended at 455 to 662 ps).
- A chain cell adds about 21 ps at SS alone but up to 40 ps in the dense south strip, and chains that
  overshot could not be taken back.
- A buffer with sinks of its own beside wider branches became a group, and its chain then delayed the groups
  below it, which no later pass could undo (branches of ``u_out_gate/u_icg_clone_1`` stuck 74 ps past the
  target).

With ``CLOCK_BALANCE_SPREAD_PS`` set, a group is now the highest gate or buffer whose sinks lie within that spread
(40 ps at the top), a lone sink beside wider branches is delayed on its own clock pin, the groups are fixed after
the first measure, each group takes its step from what its last cells added, and chain cells come out again where
a group passed the target. Late groups can move to SLVT rails laid from the ``clk`` pin along the south strip and
up the spine (``CLOCK_RAIL_SPEC``, a buffer every 40 um). Without ``CLOCK_BALANCE_SPREAD_PS`` the script behaves
as before: the partition's tree step with it gives a byte-identical 4_cts.odb.

The partitions' clock chains now use SLVT buffers and end on a buffer beside the partition's clk pin, which loads
its net with 9.9 fF (in run 12 the last chain wire took 58 ps after extraction).

The tree step's own lines (SS, the new estimate)::

    clock_balance: 377 groups, sinks from 331.9 to 563.6 ps before
    clock_balance: target 541.1 ps for the latest sink
    clock_balance: pass 4, 9 cells added, 0 removed, sinks from 491.1 to 553.6 ps
    post_cts: u_part1 clk at 328.0 ps (291.4 before 1 delay buffers), its registers at 511.0 to 591.9 ps
    post_cts: u_part0 clk at 309.6 ps (196.1 before 4 delay buffers), its registers at 492.6 to 573.5 ps

The rails took no group here: with the new estimate only a few groups were past 560 ps, and 18 of the 20 rail
buffers were removed unused. With the platform's estimate the same rails had moved 54 late groups and brought the
latest sink from 684.2 to 599.4 ps.

3.3 Repair after the tree
-------------------------

The tree step's own repair ended at setup -109.9 ps and hold +4.1 ps (the flow's two-corner estimate), after
inserting 17,012 hold buffers for 7,364 endpoints; the design grew from 126,611 to 143,626 cells. The hold
misses come from the balance itself. A BUFx2 chain cell takes about 21 ps at SS and 9.5 ps at FF, while a
wire-heavy stage of the tree keeps most of its delay at FF (``clkbuf_leaf_36_clk``, 111 ps at SS and 112 ps at
FF), so groups balanced at SS fall apart at FF. The worst were the 1,024 ``spill_data`` inputs, whose ingress
bank is clocked 72 ps after the mean arrival at FF that the port budgets count from (-75.2 ps before repair),
and the repair gave each of them up to 11 hold buffers. Before the repair, the misses at FF were:

=================================================  ==========  ==========
Launch and capture                                 Endpoints   Worst
=================================================  ==========  ==========
``spill_data`` ports to the ingress bank           1,024       -75.2 ps
``ovf_ret_data`` ports to the overflow engine      256         -45.0 ps
spill ingress to its delay banks                   1,161       -29.7 ps
overflow engine, within                            738         -43.0 ps
allocator, within                                  293         -46.9 ps
=================================================  ==========  ==========

4 Global routing
================

Global routing ended with no overflow (M3 the fullest at 47.8%, 2.73 m of wire). The flow's repair after it
(``SKIP_INCREMENTAL_REPAIR = 0``) fixed 620 slew nets with 1,010 buffers, then started setup repair at -139.2 ps
(``scan_out[72]``, 1,184 endpoints) and was still at -139.2 ps after 420 iterations and 40 minutes, so it was
stopped. Global routing was run again without that repair to judge the layout, which gave setup -238.4 ps
(``u_allocator/lane_valid``, TNS -50.4 ns), hold -47.6 ps at FF inside the overflow engine and 4,714 slew pins,
since nothing repaired after the route.

pre_global_route.tcl now stops setup repair after ``GRT_SETUP_ITERATIONS`` (150) and repairs hold in a call of
its own (commit 10d366f). In the rerun, repair_design again fixed 620 nets, and setup repair went from -271.4 ps
(1,184 endpoints) to -103.0 ps (562 endpoints, TNS -69.7 ns) in 183 s, with 1,238 cells resized (mostly to a
faster threshold voltage) and 27 buffers added::

       0* |  ...  |    +0.0% | -271.360 |   -84257.4 |   -48025.8 |   1184 | scan_out[72]
    final |  ...  |    +0.0% | -102.961 |   -69718.4 |   -12721.0 |    562 | scan_out[29]

Hold repair then found 2,153 endpoints and spent over 2,000 iterations on a scan input of the ready tracker
(-19.4 ps, TNS -50 ps in all, 649 buffers), after which the incremental global route of the repaired nets failed::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

so the stage wrote no database and no stamp. Detailed routing was not started.

5 Open
======

- Setup at placement (-156.9 ps) and after the tree (-109.9 ps) is far from the -45 ps target; the A2 fill loop
  and ``lane_valid`` lead, and the scan ports in function mode follow.
- The repair after global routing now has a setup iteration limit, but its hold repair runs long on a few scan
  inputs with small misses and its buffers then fail the incremental global route (GRT-0232); hold must be
  closed before global routing, or repaired there with a limit and congestion in view.
- The partitions' clock pins are reached at 309 to 328 ps against 245 ps. The ``clk`` port net takes 67 to 82 ps
  at SS with six loads on the constraints' driving cell, and a single strong buffer at the pin would take about
  30 ps off every sink.
- 17,012 hold buffers are far more than a production tree should need; balancing at FF as well, or chains that
  hold their share of the delay at both corners, is the fix to find.
- No figure here is from extraction.
