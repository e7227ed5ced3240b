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

With those fixed (commit 4f3c386), the tree step ran for 2 h 39 min on 6 threads. Setup repair over the worst
5% of the failing endpoints took the post-tree WNS from -334 to -184 ps (TNS -75 ns, 2,447 endpoints failing,
worst in ``u_refill_egress`` skid registers). Hold repair then found 6,329 endpoints, left -207 ps on scan inputs
of ``u_refill_egress`` (``refill_mask[15]`` SI) and could not legalize its buffers (``DPL-0036`` on ``hold59032``
and others). The top therefore has no route, GDS or sign-off run yet.

4 What follows
==============

The scan-input hold misses at the top come from flops on clock branches far apart in the tree (the spine's
chains join leaves in 8 um bands over a 102 um spine, and the refill egress sits at the south strip). The next
pass stitches the top's chains within one branch of the tree where it can, places hold buffers with the
legalizer's wider reach (DETAIL_PLACEMENT_ARGS), and takes the allocator's A2 event pick and A1 rank tree (about
950 to 1,000 ps in the buffered estimate) through another RTL pass under the freeze rule, with this run's paths
as its reason.
