=============================================
Run 18: the late change as a partition ECO
=============================================

1 Run
=====

``make partition-late LATE_FROZEN_STAMP= LATE_CORES=6`` (commit 04625c8) on run 17, the partition's sign-off
layout. The empty ``LATE_FROZEN_STAMP`` keeps make from checking run 17's own stamp, because the spine RTL was
being edited in the checkout while it ran; the partition's RTL and scripts were those of run 17.

2 Change
========

The change is eco/lane_partition.patch (doc/interface.rst sections 9.1 and 10, doc/plan.rst section 7). The
patched RTL is synthesized with the flow's settings, and flow/late_split.tcl first moves the logic of the lines
that the patch adds into ``late_change`` submodules, so that they map apart from the rest. flow/late_eco.tcl then
copies those cells into run 17's routed database. Its own lines::

    late_eco: patched cells in late_change 4402, register pins reached 1032, reconnected 1032
    late_eco: taps wire 1031, macro 512, load 131, port 9
    late_eco: timing edit     setup   -27.9 ps  hold    9.9 ps
    late_eco: timing setup    setup    15.1 ps  hold    9.9 ps
    late_eco: legalization with padding failed; retried without it
    late_eco: cells added 4424, resized 14, moved or resized 4438
    late_eco: nets to route 6137, 1713 of them with wires destroyed

The 1,032 register pins are the 1,024 read buffer entry bits and the held read address (``read_slot_q``,
``read_pair_q``). Detailed routing (flow/eco_route.tcl) ended with 0 violations after 6 iterations, and every net
was routed.

3 Result
========

The flow's final report of the routed change missed setup by 575.4 ps (TNS -115.5 ns). The worst path runs from
``read_slot_q[0]`` through the held address's inverter (slew 307 ps) and the new compare cells (slews up to 415 ps)
into a read buffer entry. late_eco.tcl had repaired the change with no parasitics on its new nets, so it judged
them at +15.1 ps. A second repair on the routed change with its extracted parasitics (flow/eco.tcl, as in
run 17) saw::

    eco start    setup  -575.4 ps  hold    9.1 ps  slew   190  cap    1
    eco design   setup  -387.3 ps  hold    9.1 ps  slew    19  cap    1
    eco setup    setup     9.6 ps  hold    9.1 ps  slew     9  cap    1
    eco hold     setup     9.6 ps  hold   10.1 ps  slew     9  cap    1

and then stopped in legalization (DPL-0036 on cells of the change, with one site of padding). eco.tcl now
retries without the padding and, where that fails too, lets unchanged logic cells that are neither registers nor
on a clock net move; the second round then placed (383 instances new, resized or moved, 1,159 nets to route) and
routed with 0 violations. It is the variant ``late_fix`` of make partition-late, which the configuration
signoff/lane_partition_eco.toml signs off.

The flow's final report of ``late_fix`` still misses setup by 196.4 ps (TNS -9.4 ns), on the same kind of path:
``read_slot_q[0]`` through the address compare into the select of the 64-bit forward mux of position 7, whose
nets carry slews of 284 to 335 ps. The repair judged them at +9.6 ps before the reroute. Nine slew pins and one
capacitance pin were over the limit after that repair. The change is therefore not closed. About 840 of its
cells serve the forward from the input register (d = -1), which the spine never uses, since its earliest refill
read is at d = +1; a change that forwards from the write queue head alone is smaller and also passes the read
pipeline model, but returns old data at d = -1.

==========================================  ==============  ==============  ==============
Figure (flow's final report, SS)            Run 17          Run 18          late_fix
==========================================  ==============  ==============  ==============
setup WNS                                   +15.9 ps        -575.4 ps       -196.4 ps
setup TNS                                   0               -115.5 ns       -9.4 ns
detailed routing violations                 0               0               0
==========================================  ==============  ==============  ==============

4 Sign-off
==========

``signoff run signoff/lane_partition_eco.toml -j 8 --record`` on the ``late_fix`` layout (commit ee0d673) ended
SIGNOFF FAIL with 26 checks passing, among them frozen (ports, pins, outline and clock tree of run 17 kept), rtl
and equiv (the layout's netlist equals the patched RTL), LVS, DRC, routing, gate simulation and the patched bench
with its late_forward run (11 of 11). It failed slack (-196.4 ps on 141 endpoints), electrical (6 slew pins, worst
341.7 ps) and mutants (23 of 30, the frozen partition's survivors). These are listed in signoff/pending. The top
configuration with the changed master (signoff/repack_late.toml) and flat timing with the late partition were not
run, since no routed top of the current RTL exists.

