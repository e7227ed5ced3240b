============================================
Run 07: first partition GDS and sign-off
============================================

1 Run
=====

``make final`` on commit bc586b6 took ``lane_partition`` from placement through the clock tree (clusters of 20
within 50 um, clock gates resized to ICGx5), routing, fill and GDS on 8 threads, and ``signoff run
signoff/lane_partition.toml`` ran every check on the result (4 threads, 22 minutes). Global routing left no
overflow (M2 26%, M3 27%, M4 13%), and the flow's own final report read -5.0 ps of setup slack.

2 Result
========

The verdict was SIGNOFF FAIL, with 21 checks passed. The failing items were these.

==============  ================================================================  ==============================
Check           Tool line (shortened)                                             Cause
==============  ================================================================  ==============================
routing         rules/Metal_Spacing/M4: 6, ``sram_read_data[0]`` and the SRAM     SRAMs abutted in their column
                below it
slack           setup/func/SS -12.3 ps, ``spill_valid[1]`` to                     clock gate of the input bank
                ``u_spill_gate/u_icg/ENA``; hold -1.9 ps FF, -0.2 ps SS, on       clocked ahead of its flops;
                scan inputs                                                       hold margin of 10 ps
clocks          port_skew/func/SS/clk 57.8 ps (at most 45.5),                     input bank clocked 58 ps
                ``spill_data_q[265]`` at 231 ps, mean 289 ps, 520 of 1,413        ahead of the mean
electrical      port_buffers: 13 scan ports meet logic with no buffer             chains joined after the flow
                                                                                  buffered its ports
gatesim         0 of 24: ``alloc_free_list.sv:220`` at time 0 with flops          design checks armed before
                started at ones or random values                                  the first reset
record          runs/signoff.csv has no row for lane_partition                    no recorded run yet
mutants         open, 21 of 30 caught (85% needed)                                listed in signoff/pending
==============  ================================================================  ==============================

DRC (the deck on 50 of 247 windows), LVS, equivalence, IR drop, grid, power (83.0 mW), crossings, constraints and
the bench passed.

3 What follows
==============

The SRAM rows now stand 1.08 um apart (commit d4afc46), the
scan ports get buffers in post_cts.tcl, and the bench arms the design's checks once both resets are applied
(the same RTL run with random start values failed at time 0 before and passes after). A hold margin of 20 ps
needed more than 6,600 hold buffers and stopped the repair (RSZ-0060), so the margin stays at 10 ps and the
repair's buffer cap rose to 30%. The ``spill_valid`` gate path and the port skew of the input bank are left for
the next pass.
