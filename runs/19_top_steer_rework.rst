=============================================
Run 19: top with the reworked A3 and A4
=============================================

1 Run
=====

``make repack-place REPACK_CORES=6`` on commit 7a053ac (A4 picks from a registered remaining mask and trims in
the second cycle of each pass, A3 starts at its add; doc/design_review.rst P11 to P13), with the partition views
of run 17.

2 Result
========

===============================================  ===========  ===========
Figure (SS, ideal clocks, placement parasitics)  Run 14       Run 19
===============================================  ===========  ===========
setup WNS                                        -502.3 ps    -394.4 ps
setup TNS                                        -173.7 ns    -91.2 ns
failing endpoints in ``u_allocator``             1,020        827
cells                                            110,145      119,527
===============================================  ===========  ===========

The worst groups, from the placed database (OpenSTA, 3,000 worst endpoints):

==============================================  ===========  ==========
Endpoints                                       Slack        Endpoints
==============================================  ===========  ==========
``u_part0/scan_in`` (function mode, 40%)        -394.4 ps    16
``scan_out``                                    -365.1 ps    33
``u_allocator/lane_valid``                      -348.7 ps    1
``u_allocator/u_steer/steer_last``              -310.2 ps    1
``u_allocator/u_steer/u_steer/q`` (A4)          -267.9 ps    128
``u_spill_ingress/part_spill_slot``             -232.9 ps    82
``u_allocator/u_ready/head``                    -231.9 ps    21
==============================================  ===========  ==========

The worst allocator path runs from a lane vector register through A4's pick into ``lane_valid`` and crosses the
allocator region on three BUFx4f wire buffers. A placement of the same netlist (766,814 lines, the same cells)
in a scratch folder with four threads and run 15's partition views gave -82.8 ps, with the steer register at
+88.0 ps and the lane vector at +205.5 ps. A second placement of run 19's netlist with four threads and run 17's views
(scratch folder) gave -394.4 ps and TNS -91.2 ns again, so the thread count is not the cause; the partition
views of run 15 against those of run 17, and the flow state of the scratch placement, remain to be compared.
