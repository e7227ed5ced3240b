====================================================
Run 05: top placement after the first timing fixes
====================================================

1 Run
=====

``make repack-place`` on the RTL of commit a4b1273 (NUM_BUCKETS 16, registered two-lowest free list, ready list
head in a register, registered L1 return port) with the constraints of commit b4bf83d (``scan_en`` held low in
function mode, overflow engine region in the north 60 um of the spine), the partition views of run 04, ideal
clocks, 4 threads. Timing at SS with 5% derates and 30 ps of setup uncertainty, placement parasitics.

2 Result
========

The failing endpoints fell from about 24,000 to about 2,060, but the allocator still misses by 486 ps.

==============================  ======================  ======================
Figure                          Run 03                  Run 05
==============================  ======================  ======================
setup WNS                       -675 ps                 -486 ps
setup TNS                       -5,252 ns               -563 ns
failing endpoints               about 24,000            about 2,060
allocator / spill_ingress       3,680 / 1,925 (1)       1,301 / 387
overflow engine / scheduler     382 / 52 (1)            297 / 52
hold WNS (FF, ideal clocks)     +1.0 ps                 +2.3 ps
spine cells placed              151,264                 111,015
spine cell area                 19,512 um2              15,000 um2
spine utilization               41.6%                   32.0%
==============================  ======================  ======================

(1) with scan_en held at 0 in an analysis of run 03's database.

The worst path runs from the A1 count register through A2 to the lane placement flags::

     157.3   157.3 ^ u_allocator/a1_count[1][27]/QN (SDFHx1, slew 281 ps)
     176.2   333.5 ^ place46848/Y (BUFx2)
     ...     (24 gates of the fill add, wrap compare and opener choice)
      25.3  1019.4 ^ u_allocator/_24328_/Y
     105.1  1188.1 ^ u_allocator/_24494_/Y (OAI21x1, 13.3 fF)
      16.8  1334.9 ^ u_allocator/placed[3]/D
                   -486.1   slack (VIOLATED)

The other failing groups are the pass steering's lane bank enables (-479 ps, also behind A2), the overflow engine
and ``ovf_req_data`` outputs, and the scheduler's read command (-127 ps in run 03).

3 Diagnosis and next step
=========================

A2 still holds the 8-bit sum of fill and count, the wrap compare, the choice of the one opening bucket and the
per-lane placement in one cycle, and the count register drives it at 281 ps of slew from the smallest scan flop.
The next RTL step registers the per-bucket room (32 - fill) and its compare with the count a cycle ahead, so the
loop keeps only fill + placed, drives the placement flags from a registered opener, and duplicates the count
register. The spill_ready hold still comes through A2 and is to be predicted a cycle early. SLVT (up to 28% of
cells) has not been used yet.
