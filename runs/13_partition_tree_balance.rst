=====================================================
Runs 13, 15, 16 and 17: partition tree, margins, ECO
=====================================================

1 Runs
======

``make final NUM_CORES=8`` (run 13, commit d6daf27) and ``make final NUM_CORES=6`` (run 15, commit eeee8bc; run
16, commit 8f42bb0) on the partition, each followed by ``make check-tree LEVEL=lane_partition`` at SS and
typical with the extracted SPEF and ``signoff run signoff/lane_partition.toml -j 6 --record`` (runs 15 and 16).
Run 17 is ``make partition-eco NUM_CORES=6`` on run 16 (commit 51edeff), signed off at commit 04625c8.

2 Cause
=======

Run 09's tree missed insertion (354.4 ps against 350) and skew (145.0 ps against 100) at SS. The tree builder
balanced the gated subtrees with delay buffers from its own estimate and left them 257 to 354 ps after the clock
pin::

    GATE u_spill_gate/u_icg                          n=1115 min 257.1 max 277.6
    GATE g_position[2].u_position/u_write_queue/u_second_gate/u_icg n=72 min 352.3 max 354.4

Position 2's second entries sat behind three of the builder's 32 delay buffers and the input bank behind none.
The SRAMs were clocked ahead on purpose (209 to 248 ps), which counted in the skew.

3 Fix
=====

flow/clock_balance.tcl (doc/plan.rst section 6.5) removes the builder's delay buffers, measures every gated
subtree and every gate-free register tree at SS, and delays each at its input with a chain of BUFx2 until its
latest sink meets the level's latest. The input bank's gate is cloned by 40 um slices, the builder picks its own
sink clusters, and the SRAMs keep a lead of 30 ps. Trial tree steps on run 13's placement (scratch, not
committed as runs) showed that chains counted from the delay of a single cell overshot by up to 80 ps, so the
chains are now counted at 25 ps a cell and approach the target from below.

4 Results
=========

The figures are at SS with the extracted SPEF (make check-tree) and from the flow's final report.

==========================  ============  ============  ============  ============  ==========
Figure                      Run 09        Run 13        Run 15        Run 16        Limit
==========================  ============  ============  ============  ============  ==========
insertion delay (SS)        354.4 ps      316.6 ps      302.6 ps      306.9 ps      350 ps
skew, SRAM pins included    145.0 ps      67.9 ps       69.6 ps       73.7 ps       100 ps
clock pin slew (typical)    51 ps         not measured  42.4 ps       43.4 ps       60 ps
hold buffers (tree step)    about 4,600   8,143         6,990         6,990         none
setup WNS (final report)    -9.8 ps       -65.9 ps      +4.6 ps       +8.7 ps       0
setup WNS (sign-off)        -9.8 ps       not run       -1.7 ps       -1.1 ps       0
==========================  ============  ============  ============  ============  ==========

Run 13 kept a hold margin of 15 ps. With the input bank no longer clocked ahead of the other registers, hold
repair put five or six BUFx2 on each of the 1,024 input bits, 46 ps each at SS, and the input paths failed
setup by 65.9 ps. Run 15 went back to 10 ps.

Run 15's sign-off run (signoff 1.6d) passed 24 checks, among them port register skew (clocks), hold, DRC, LVS,
equivalence, gate simulation and IR drop. Left were setup -1.7 ps on one input bit (``spill_data[446]``, 1 of
8,342 endpoints), one pin 2.8 ps over the 320 ps slew limit (``g_position[4].u_position/place4040/A``), and
mutants (23 of 30, six survivors in the write queue's second entry that ``make formal`` proves unreachable).
Run 16 repaired setup with 15 ps of margin and slew 5% below the limit, and its sign-off run found the same two
items: setup -1.1 ps on ``spill_data[158]`` and the same pin at 324.3 ps. The flow's own report gave +8.7 ps,
because its repair after global routing still counts the port budgets from the reference pin chosen at the tree
step, while sign-off places them on the routed tree.

5 ECO
=====

``make partition-eco`` (run 17) runs flow/eco.tcl on run 16's routed database. The script reads the source SDC
on the routed tree, as sign-off does, and now repairs setup as well as slew, capacitance and hold. Its own lines::

    eco start    setup    -7.1 ps  hold    2.0 ps  slew     1  cap    0
    eco design   setup    -7.1 ps  hold    2.0 ps  slew     0  cap    0
    eco setup    setup    12.8 ps  hold    2.0 ps  slew     0  cap    0
    eco hold     setup    12.8 ps  hold   10.0 ps  slew     0  cap    0

flow/eco_route.tcl then routed in detail with 0 violations. The sign-off run on run 17 (signoff 1.6d, commit
04625c8) ended SIGNOFF OPEN: 28 checks pass, frozen among them (logic, ports, clock tree, pins and outline kept
from run 16), with setup +8.8 ps, hold +5.3 ps, no slew or capacitance over, and mutants open (23 of 30; six of
the seven survivors sit in the write queue's second entry, which ``make formal`` proves unreachable under the
port rules).

6 Layout
========

The routed partition of run 16 (``make picture LEVEL=lane_partition PICTURE_STAGE=6_final``): the eight record
SRAMs in two columns on the east edge, and the crossbar logic along the west edge that faces the spine, where all
1,425 signal pins sit.

.. image:: ../doc/images/lane_partition_final.png
