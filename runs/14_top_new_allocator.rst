=============================================
Run 14: top with the split allocator pipeline
=============================================

1 Run
=====

``make repack-place REPACK_CORES=6`` on the RTL of commit 0f4a50b (A2 fill loop alone, A3 lane placement, A4
steering into a register) with the flow of commit 8f42bb0: timing-driven synthesis (ABC's speed script), RTL
register names kept (flow/repack/synth_names.tcl), 70 spine scan chains, the allocator in one region of
140 x 130 um on the channel between the partition pairs (flow/repack/unit_regions.tcl), then
``make repack-cts``.

2 Placement
===========

Two placements were stopped on the way. Small regions for the steering drive registers made the global placer
diverge (GPL-0305, overflow stuck at 1.71 in every strip). Moving those registers beside their partition pins
after global placement left their input logic up to 300 um behind, through ten BUFx4f wire buffers, and the
placement missed the clock by 779.6 ps. A third attempt stopped in detailed placement on one repair buffer left
18 um inside ``u_part2`` (DPL-0036), which flow/pre_detail_place.tcl now moves to the partition's edge.

The placement that completed misses the clock by far more than run 11. The A2 loop itself now closes to
-84.0 ps, but the new A3 and A4 stages are about twice as long as doc/plan.rst section 2.1 estimated.

======================================================  ===========  ===========
Figure (SS, ideal clocks, placement parasitics)         Run 11       Run 14
======================================================  ===========  ===========
setup WNS                                               -159.9 ps    -502.3 ps
setup TNS                                               -46.9 ns     -173.7 ns
failing endpoints in ``u_allocator``                    308          1,020
spine cells                                             126,814      110,145
spine utilization                                       27.3%        27.2%
SLVT share                                              23.9%        23.3%
======================================================  ===========  ===========

The worst slack by endpoint group, from the placed database's timing report:

==============================================  ===========  ==============================================
Endpoints                                       Slack        Stage
==============================================  ===========  ==============================================
``u_allocator/u_steer/u_steer/q``               -502.3 ps    A4 steer register
``u_allocator/u_steer/g_lane[].u_lane/q``       -320.6 ps    A3 lane vector
``u_spill_ingress/part_spill_slot``             -317.6 ps    drive registers
``u_allocator/placed``                          -190.8 ps    A3
``u_allocator/u_steer/lane_live``               -188.8 ps    A4 candidates
``u_allocator/u_ready/head``                    -132.6 ps    ready list
``u_allocator/fill``                            -84.0 ps     A2 fill loop
==============================================  ===========  ==============================================

The worst A4 path (``steer_first`` to slot bit 5 of position 21) takes about 1,330 ps: the candidate select, a
priority pick over 32 lanes per position in AND5 and OR4 chains, and the slot mux, about 14 gate levels with
fan-out buffers. A4 has two cycles for each pass, which the current RTL does not use.

3 What follows
==============

The RTL of A3 and A4 is reworked next, so that A4 uses both cycles of a pass and A3 takes less per-lane work. The
clock tree step ran on this placement to judge the top's tree (section 4), since the tree does not depend on
the allocator's paths.

4 Clock tree
============

``make repack-cts REPACK_CORES=6`` on this placement, with the clock balance of doc/plan.rst section 6.5. It
was stopped in the hold repair after the tree (11,891 endpoints with hold violations, WNS -151 ps at FF and
improving by about 1 ps for every 20 buffers), so no database was written; the figures are the step's own log
lines (placement parasitics, SS).

========================================================  ==============================  ========
Figure                                                    Run 14                          Limit
========================================================  ==============================  ========
clock gates, clones by 40 um                              205, 80 clones                  \-
tree builder's delay buffers removed                      87                              \-
groups, latest sinks before balance                       287, 401.6 to 644.8 ps          \-
sinks after five balance passes                           474.1 to 652.6 ps               595 ps
top registers, mean arrival                               637.6 ps                        \-
partition clock pins (after delay buffers)                378.1 to 419.5 ps               245 ps
partition clock pins before delay buffers                 215.1 to 357.2 ps               245 ps
setup WNS after 600 repair iterations                     -345.9 ps (scan_out[13])        0
========================================================  ==============================  ========

The tree is too deep for its budgets before any balance. The chains that feed the north partitions from the
``clk`` pin at the south centre, one BUFx16f every 80 um with the wires estimated on M5, reach those pins at 355
to 357 ps, and the overflow engine's gated registers at the north end arrive at 618 to 645 ps. Balancing to
the latest group then sets every register near 645 ps, above the 595 ps limit, and the partitions' pins follow
the top's mean. A trunk on the upper layers with a wide rule, and the gated banks at the north end fed ahead of
the others, are the next candidates. The chains of BUFx2 that balance at SS also spread the tree at FF, where the
hold repair met 11,891 endpoints.
