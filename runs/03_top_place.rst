===========================================
Run 03: first placement of the top level
===========================================

1 Run
=====

``make repack-place`` with the spine RTL of about commit f907e94 plus the first allocator area pass, at 32
buckets, the partition views written from the placed partition of run 01 (one corner per session, without
``set_driving_cell``), the floorplan of ``flow/repack/floorplan.tcl`` (die 346.08 x 402.84 um, spine 102 um,
south strip 30 um) and ideal clocks. Timing at SS with 5% derates and 30 ps of setup uncertainty, placement
parasitics.

2 Result
========

The top placed legally but missed timing by far.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
spine cells placed                 151,264 (19,512 um2, 2,803 um2 in the strip)
spine utilization                  41.6% of 46,896 um2 of rows
setup WNS / TNS                    -675 ps / -5,252 ns
failing endpoints                  about 24,000, of them 17,929 scan enable pins
with scan_en held at 0             -675 ps / -1,868 ns, 6,102 endpoints
hold WNS (FF, ideal clocks)        +1.0 ps
partition boundary paths           +475 ps (spill data in), +600 ps (refill data out)
=================================  ==========================================

The worst paths, with scan_en held at 0::

    -675 ps  u_allocator/a1_count[0][62] -> u_allocator/u_free/head[0]
    -646 ps  u_allocator/a1_count[0][41] -> u_spill_ingress/spill_ready
    -449 ps  ovf_ret_valid (input port)  -> u_overflow_engine/page_available
    -127 ps  u_overflow_engine/u_port/write_ready -> u_refill_scheduler/part_read_pair[1]
     -73 ps  overflow engine flops -> ovf_req_data outputs

3 Diagnosis
===========

The allocator's A2 stage (fill plus count, wrap compare, choice of the one opening bucket) takes about 800 ps
with wires, and the free list then picks the next lowest free slot through a ripple chain of about 30 cells in
the same cycle. The spill_ready flop takes the hold straight from A2 and the pass steering, although the plan
requires the hold to be registered before it fans out. The input ``ovf_ret_valid`` reaches logic before its first
flop. The overflow engine was placed near mid-height, 120 um from its north pins. In function mode the scan enable
was timed as data into 18,000 pins.

4 Fixes that followed
=====================

The SDC of both levels holds ``scan_en`` low by case analysis in function mode. The overflow engine is kept in the
north 60 um of the spine by a placement region. The free list keeps its next two slots in registers, the hold is
registered, and every input port now meets a flop first; these RTL changes are recorded with the next top run.
Three placer settings were also corrected during the run: routability-driven placement was turned off (it counted
every tile over the partitions as overflow), the channel blockages were made soft, and each partition view lost
the clock tree path arcs that ``write_timing_model`` gives a partition without a clock tree.
