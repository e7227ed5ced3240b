======================================================
Run 25: allocator region inset and west scan ports
======================================================

1 Run
=====

Run 25 is the top of commit 48885c8's RTL (the RTL of runs 23 and 24) on the partition views of run 17. It starts
from synthesis (run 23's netlist, whose stamp is unchanged) and repeats the floorplan, placement, the tree step
and global routing. The placement experiments ran at four threads in build folders of their own (``REPACK_BUILD``)
from a scratch branch of the scripts, with the settings passed in the environment; the chosen one (25e) equals
commits 846a8bc and a9f6584, whose stage stamps its folder took. The tree step and global routing ran from
main at eight threads.

2 Cause
=======

Detailed routing of runs 22 and 24 left most of its markers in a strip beside the west partitions' pins
(x 126 to 132 um, y 155 to 205 um), on the allocator's steering nets. Padding the steering cells two sites apart
(run 24) changed neither the global route's demand nor the first detailed routing pass. Counting the cell pins in
strips 4 um wide and 20 um high (OpenSTA's database, a script of the session) showed the difference between run
12, whose detailed route converged, and run 24:

=====================================  ===================  =====================
Cell pins per um2                      Run 12 (routed)      Run 24 (24c)
=====================================  ===================  =====================
x 124 to 140 um, y 160 to 240 um       0.6 to 18.5          19.8 to 31.5
densest strips elsewhere in the spine  up to 28.5           up to 25.6
10 um bins over 2,500 pins             92                   14
=====================================  ===================  =====================

Run 12 held as many or more pins in the middle of the spine and routed them. What run 24 adds is the crowd
against the partitions' pin edge, where the pins' escape wires on M4 and M6 must turn onto M3 and M5 among the
steering cells' own pin access. The allocator's region spanned the whole spine width, so the global placer set
the west steering flush against the west pins.

The placement's worst paths had a second structural cause: the west partitions' scan chains ended at ``scan_out``
ports in the east channel, so each crossed the spine. ``scan_out[13]`` (from ``u_part0``) had 241 ps of wire
and buffers after the partition's pin and missed its 40% output budget by 97.5 ps.

3 Placement
===========

Five placements were compared (``make repack-place`` with the settings below; WNS and TNS from
reports/place_summary.txt, OpenSTA at SS with ideal clocks):

======  ==========================================================  =========  =========
Run     Settings                                                    WNS (ps)   TNS (ns)
======  ==========================================================  =========  =========
24      region across the spine, steering padded 2 sites            -110.8     -9.97
25a     region inset 14 um, padded, detailed improvement off        -111.3     -8.52
25b     region inset 14 um, no padding                              -97.5      -6.85
25c     region inset 8 um, padded, detailed improvement off         -113.6     -11.28
25d     region inset 14 um and 160 um high, no padding              -99.3      -9.78
25e     25b with the west partitions' scan ports in the west        -76.7      -3.04
        channel
25f     25d with the west partitions' scan ports in the west        -175.8     -17.95
        channel
25g     25e with the region inset on the west side only             -111.6     -9.17
======  ==========================================================  =========  =========

25d and 25f differ from 25b and 25e only in the region's height, and 25f lost 99 ps where 25d lost 2: the global
placer's result moves far on small changes, so a placement is judged by its own figures, never by the trend of
its neighbours.

With the padding, the detailed placer's improvement step broke the padding of one to four steering cells in every
inset run (DPL-0033), so the padded runs were legalized with it off (``ENABLE_DPO = 0``). An inset off the site
grid (8 um) crashed the legalizer in its region pass, so the inset is snapped to the 0.054 um site.

The inset moves the crowd, it does not thin it. In 25b the strip beside the west pins (x 124 to 140 um, y 160 to
240 um) holds 1.8 to 18.4 pins per um2, and the steering now sits from x 140 um at 24 to 31 pins per um2, about as
dense as the middle of run 12's spine. The allocator's region is smaller, so 73 bins hold more than 2,500 pins (run 24: 14); a
taller region (25d) lowered that but lost 1.8 ps of WNS and 2.9 ns of TNS, and was not taken.

25e's ``scan_out`` ports of chains 0 to 31 sit in the west channel beside the ring pins, and its worst paths are
the refill scheduler's read pointer and the allocator's page slots, as in the middle of run 24's list.

4 Tree step
===========

The tree step of commit a9f6584 ran on 25e (``make repack-cts``, eight threads, 32 minutes). Two changes to the
step since run 24 (commit 538f765): a balance group past its target by half a step loses the chain cells that
bring it nearest the target, and the tree's cells are set FIRM before the timing repair.

- The balance ended 10.8 ps past its target (549.6 against 538.8 ps; 24f: 20.3 ps), after one cell came out in
  its fifth pass.
- The partitions' window was 61 ps wide (493.5 to 554.5 ps; 24f: 34 ps), and their clock pins took one or five
  BUFx4 (298.4 to 307.4 ps at SS).
- After the repair the step's own report read -95.5 ps setup (42 endpoints over, all but a few the enables of
  clock gates, whose clock pins lead their registers) and +9.4 ps hold at FF, with 3,115 hold buffers.

``make check-tree TREE_STAGE=4_cts TREE_CORNER=slow`` (placement estimate):

=================================  ===========  ===========
Figure                             24f          25e
=================================  ===========  ===========
insertion delay (595 ps)           597.0        571.3
skew (100 ps)                      106.1        106.6
earliest sink                      top flop     ``u_spill_ingress/u_sideband/q[138]``
=================================  ===========  ===========

The skew fails on one sideband bank. The balance had left the bank's clock gate (``u_sideband/u_gate/u_icg_clone_2``)
with its sinks from 495.9 ps, and the finished step has them from 464.7 ps. Its three chain cells are
``BUFx2_ASAP7_75t_SL``, while the balance puts in ``BUFx2_ASAP7_75t_L`` (``CLOCK_BALANCE_CELL``): the setup repair,
working on the gates' enables, swapped the chain cells of their clock paths to SLVT. Commit b17b8b0 therefore
also sets the tree's cells dont_touch before the repair, and 25e's tree step was run again with it (second
tree step, 32 minutes):

=================================  ===========  ===========  ===========
Figure                             24f          25e, first   25e, second
=================================  ===========  ===========  ===========
insertion delay (595 ps)           597.0        571.3        571.3
skew (100 ps)                      106.1        106.6        90.0
earliest sink                      top flop     sideband     ``u_part3``
setup after the step (SS)          -118.2 ps    -95.5 ps     -120.8 ps
hold after the step (FF)           +6.4 ps      +9.4 ps      +9.1 ps
hold buffers                       \-           3,115        7,518
=================================  ===========  ===========  ===========

Insertion and skew now pass on the estimate with 5 and 10 ps of margin. With its cells held, the tree no longer
lends the repairs its delay: setup after the step is 25 ps worse (the worst endpoints are still gate enables,
``u_spill_ingress/g_ingress[3].u_bank/u_gate/u_icg_clone_1/ENA`` at -120.0 ps, 133 endpoints over), and the hold
repair needed 7,518 buffers instead of 3,115.

Global routing of the second tree step stopped in its slew repair after the first route (29 minutes in):
dont_touch on a clock gate also bars a buffer ahead of its enable pin::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_allocator/u_lane_bank/u_gate/u_icg/ENA' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net first_load

Commit 40ce7a0 leaves the gates free (``ICG*`` cannot be resized anyway, since ``DONT_USE_CELLS`` bars them), and
the tree step was run a third time.

5 Global routing
================

Global routing of 25e's first tree step (``make repack-grt``, eight threads) took 46 minutes (24c: 2 h 21 min):

=======================================  ===================  ===================
Figure                                   24c                  25e, first tree
=======================================  ===================  ===================
overflowing gcells, iteration 5          362                  432
iteration 10                             68                   20
iteration 15                             61                   6
last rip-up iteration                    29                   16
first route                              34 min               21 min
slew repair after it                     786 nets, 20 min     570 nets, 7 min
incremental route after the repair       68 min               71 s
setup after the stage's setup repair     -186.1 ps (914)      -47.2 ps (273 endpoints)
=======================================  ===================  ===================

The overflow no longer sits at the west edge: at iteration 5 it is at x 200 to 240 um, y 160 to 200 um, on the
horizontal wires of ``u_allocator/u_rank`` (4,794 of the net entries in the report), where run 22's detailed
route had its third spot. The inset made the allocator's region 20% narrower, and its utilization rose from 55.5%
to 72% (the global placer's region report), so the rank logic is packed tighter.

The stage's own report after its last slew repair and incremental route reads -183.6 ps setup (TNS -6.1 ns) and
573 slew pins, most of them on ``u_rank`` and ``u_steer`` nets, which the last incremental route lengthened; the
setup repair before it had ended at -47.2 ps.

Global routing of the third tree step (commit 40ce7a0, 63 minutes) is the one kept for the next detailed route:

=======================================  ===================  ===================
Figure                                   25e, first tree      25e, third tree
=======================================  ===================  ===================
overflowing gcells, iteration 5          432                  439
iteration 10                             20                   17
last rip-up iteration                    16                   16
slew repair after the first route        570 nets             434 nets
setup after the stage's setup repair     -47.2 ps (273)       -34.8 ps (270)
setup, the stage's own report            -183.6 ps, -6.1 ns   -87.4 ps, -2.8 ns
hold, the stage's own report (FF)        \-                   -87.1 ps
slew pins over the limit                 573                  383
capacitance pins over the limit          0                    0
overflow                                 0                    0
=======================================  ===================  ===================

The hold figure is the report's worst min path, ``spill_mask[6]`` to a sideband register
(``u_spill_ingress/u_sideband/q[9]``), an input whose register is clocked after the ports' mean latency; hold is
left to the routed ECO stage as before. The second slew repair took 20 minutes for 83 nets (25e's first tree:
90 s), and the stage 63 minutes in all.

6 Detailed routing probe
========================

The detailed route of 25e's first tree step (the ORFS targets on its global route, eight threads; make's CTS stamp
for its folder already followed the later tree scripts) ran while the third tree step was routed globally, and was
stopped after its first pass, when the two together left the machine no free memory (peak 41.0 GB for the router).
The first pass took 34 minutes:

=========  ==========  ==========  ==========  ==========
Pass       Run 12      Run 22      24c         25e
=========  ==========  ==========  ==========  ==========
0          58,526      111,191     119,293     128,404
=========  ==========  ==========  ==========  ==========

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0      1  12942    784   5782    143   2660    176   2032     69    636     39    349
    eolKeepOut           0      0  34335      0  10471      0   7717      0   1865      0    180      0     30

The first pass is no better than 24c's: end-of-line keep-out and shorts on M2 and M3, the signature of pin access
among dense cells, lead as before. Run 22 cleared most of such a count in its first four passes and stalled on its
three spots, so the first pass does not say whether the inset cleared the west spot; only a full detailed route
does. As in 24c, the count rose most between 40% and 50% of the pass (25e: 38,214 to 59,245; 24c: 39,193 to
54,672); no marker report with places was written before the route was stopped.

7 Partition stamps
==================

Four script changes of this run reach the partition's stage hashes: flow/eco.tcl (hold repair may use
``HOLD_DELAY_CELLS``, which the partition does not set) and flow/post_cts.tcl and flow/clock_balance.tcl (each
change gated by a setting the partition does not set). Before each was committed, the partition's tree step was
run again in a scratch folder (4_cts.odb byte-identical to the frozen one), and after the eco.tcl change its ECO
placement step and the late change's second repair round (5_4_eco_placed.odb of variants eco and late_fix, both
byte-identical). The partition's stamps were then renamed to the new hashes.

8 Detailed routing of the third tree step
=========================================

``make repack-route REPACK_BUILD=.../repack31 REPACK_CORES=8`` on the third tree step's global route (commit
15107e1, the stamps current). Pin access took 7 minutes; each pass's count and time from the router's log:

=========  ==========  ==========  ===========  =========
Pass       Run 12      Run 22      25e, third   Time
=========  ==========  ==========  ===========  =========
0          58,526      111,191     128,271      34 min
1          15,767      45,579      59,046       42 min
2          13,527      44,691      55,585       34 min
3          1,164       11,619      19,453       35 min
4          294         7,122       12,335       22 min
5          98          5,533       9,272        15 min
6          40          4,824       7,538        13 min
=========  ==========  ==========  ===========  =========

The router held 34 to 42 GB between passes, with a peak of 46.8 GB. From pass 4 the count fell by a quarter, then
a fifth, a pass, as run 22's did before it stalled at 4,397, so the route was stopped in its eighth pass after
3 h 27 min, and no routed database was written. The last pass's markers, by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    332      0    143      0     19      0     16      0
    EOL                  0    323      0    249      0    155      0     44      0      9      0      5
    Metal Spacing        1    188      0    366      0     66      0     38      0     10      0      5
    Short                0    865     60    739      7    290     12     95      2     31      0      5
    eolKeepOut           0   1371      0    875      0    922      0    240      0     39      0     15

The report after pass 5 (reports/asap7/repack/base/5_route_drc.rpt-5.rpt, 9,272 markers) was binned in 20 um
tiles by a script of the session, with the net and instance names of each marker counted by their first two
levels of hierarchy:

==========================  ========  ==================================================
Tile (x and y in um)        Markers   Names in the markers
==========================  ========  ==================================================
140 to 160, 200 to 220      2,748     ``u_allocator/u_steer`` (5,170 of the entries)
180 to 200, 200 to 220      1,491     the allocator's own nets
200 to 220, 160 to 180      1,261     ``u_allocator/u_rank`` (2,057)
200 to 220, 200 to 220      974       the allocator's own nets
220 to 240, 160 to 180      768       ``u_allocator/u_rank`` (1,065)
the other tiles             2,030     (each under 360)
==========================  ========  ==================================================

8,866 of the markers lie in the tiles of the allocator's region (x 136 to 248 um, y 151.4 to 281.4 um). Of the
rest, 399 sit in the tiles from x 240 to 260 um between the region's east edge and the east partitions' pins, on
rank nets and ``first_lane_match`` inputs; run 22's west spot (x 120 to 140 um) holds 17 and the south strip 1.
The inset cleared those two spots and moved the crowd inwards onto the steering, the rank logic and the loop's
own cells. The region holds 61,865 cells at 72% of its row area.

``make pin-density`` does not tell this layout from run 12's, which routed: on their global-route databases run
25e has 90 bins of 10 um over 2,500 pins and 15 over 3,000 (densest 35.9 pins per um2), run 12 112 and 7
(densest 31.9). What differs is the wire demand within the region: the global route that run 12 kept (run 11's)
needed six congestion passes, this one 16, with its first overflow on the rank logic's horizontal wires in the
tile where detailed routing now has its third spot. The count of cell pins per area is therefore not a
sufficient judge of a placement; the global route's overflow before rip-up is the next one to read.

9 Open
======

- A detailed route of the current RTL. The third tree step's global route (build folder repack31 of this run) is
  the next to route in full; the first pass of the probe does not show that the inset helps.
- The inset packed the allocator's region from 55.5% to 72%, and global routing's overflow moved onto the rank
  logic's horizontal wires. A taller region (25d, 25f) thinned it but put the victim pick's paths across 160 um
  (25f: -175.8 ps on ``victim_count``, OpenSTA on its placement). The next floorplan step keeps the fill loop and
  victim pick compact and gives the pipelined steering (A4) and rank (A1) stages room of their own, with the
  strips beside the pins kept clear.
- Setup after the tree step at the clock gates' enables (-105.2 ps), whose gates are clocked ahead of their
  registers, and at placement (-76.7 ps against -45 ps).
- Hold after global routing (-87.1 ps on a spill input) waits for the routed ECO stage and its HB cells.
- The partitions' clock pins at 298 to 307 ps against the plan's 245 ps.
