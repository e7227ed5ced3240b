===========================================
Run 09: partition, second full sign-off
===========================================

1 Run
=====

``make final`` on commit 4f3c386 (SRAM rows 1.08 um apart, scan port buffers, bench checks armed after reset)
and ``signoff run signoff/lane_partition.toml --record`` (8 threads, 10 minutes). The figures are in
runs/signoff.csv.

2 Result
========

The verdict was SIGNOFF FAIL with 24 checks passed, against 21 in run 07. Routing, DRC, LVS, equivalence, gate
simulation (24 of 24), electrical, IR drop, grid, power (83.0 mW) and the bench pass.

==============  ===========================================  ===========================================
Check           Run 07                                       Run 09
==============  ===========================================  ===========================================
setup (SS)      -12.3 ps, 1 endpoint                         -9.8 ps, 3 endpoints
hold (FF)       -1.9 ps, 2 endpoints                         -3.3 ps, 3 endpoints (scan inputs)
port skew       57.8 ps, 520 of 1,413 over                   48.0 ps, 3 of 1,414 over (limit 45.5)
routing         6 M4 spacing faults                          clean
electrical      13 scan ports without a buffer               pass
gatesim         0 of 24                                      24 of 24
mutants         21 of 30 (open)                              21 of 30 (open)
==============  ===========================================  ===========================================

The project's checks on the same layout: check-floorplan 35 of 35 (utilization 49.6% without fill),
check-tree at typical with the extracted SPEF 264 ps insertion, 108 ps skew with the SRAM pins, 51 ps worst clock
pin slew, 8 SRAM leaf buffers; at SS 354 ps and 145 ps. The scan shift simulation passes 16 chains of up to 241
flops (1,051 bits compared).

3 What follows
==============

The remaining partition items are a few picoseconds each: a hold margin of 15 ps, the 450 ps budget of
``spill_valid`` and the skew of the write queue's second entries. They are listed in signoff/pending.
