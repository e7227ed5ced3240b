===================================
Run 08: top level, first full pass
===================================

1 Run
=====

``make repack-final`` on the frozen RTL (commit 9a52b5d) with the flow of commit bc586b6 onwards, 6 threads. The
partition's timing views came from its clock tree database (4_cts), one corner per session; the top was
synthesized with LVT, RVT and SLVT cells. The synthesis, floorplan and placement were kept across the later flow
commits, which changed only the clock tree step and after it, and the way the top's stages hash the partition
(commit 47da6a7: the abstract, which did not change, rather than the timing views).

2 Placement
===========

The allocator passes of commits 5544ad5 and 9a52b5d, with SLVT cells allowed, took a third off the setup miss.

=============================  ==============  ==============
Figure (SS, ideal clocks)      Run 05          Run 08
=============================  ==============  ==============
setup WNS                      -486 ps         -331 ps
setup TNS                      -563 ns         -250 ns
failing endpoints, allocator   1,301           1,160
spill_ingress                  387             387
overflow engine                297             284
refill egress / scheduler      \- / 52         146 / 52
hold WNS (FF)                  +2.3 ps         +0.3 ps
SLVT share                     0%              24.3%
spine cells placed             111,015         126,964
spine utilization              32.0%           36.3%
=============================  ==============  ==============

3 Clock tree
============

The first attempts stopped in the tree step, each on a flow fault that the partition had not shown:

- ``scan_stitch: no clock port found for part_rst[0]``: the top's tree puts delay buffers on some branches,
  deeper than the 16 stages the trace allowed.
- ``DPL-0036`` on ``u_overflow_engine/u_link/u_macro_clock_leaf``: the link SRAM's leaf buffer sat inside the
  overflow engine's region, which the legalizer keeps free of cells of no group.
- After the tree, the setup repair spent 2,000 passes on ``u_ring_reset_sync`` stage SI (-400 ps), a scan input
  timed against the ``clk`` budget of ``scan_in[128]``; with ``scan_en`` free in the flow, setup to SI pins is
  now left to the shift mode, which sign-off times at 10 ns.
