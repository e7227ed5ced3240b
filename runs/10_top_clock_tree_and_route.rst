================================================
Run 10: top level, clock tree and global routing
================================================

1 Run
=====

``make repack-final`` on the frozen RTL (9a52b5d) with the flow of commits 0b353bb to fffacb8, 8 threads: the top
rebuilt from synthesis on the partition's final views (run 09's layout), placement, the clock tree step and
global routing, which did not converge and was stopped. No detailed route, GDS or sign-off run followed.

2 Placement
===========

Synthesis ran again because the ring chain's scan ports (``scan_in[128]``, ``scan_out[128]``) now take their
budgets from ``ring_clk``, and the floorplan and placement because the partition's abstract came from its final
database. The first placement stopped in legalization (DPL-0036 on 139 buffers of the north overflow pins, which
the global placer had put inside the overflow engine's region, up to 60 um from its edge). Those cells now join
the region's group before legalization (flow/pre_detail_place.tcl, 978 cells).

=============================  ==============  ==============
Figure (SS, ideal clocks)      Run 08          Run 10
=============================  ==============  ==============
setup WNS                      -331 ps         -262.5 ps
setup TNS                      -250 ns         -72.7 ns
failing endpoints, allocator   1,160           260
spill_ingress                  387             386
overflow engine                284             45
refill egress / scheduler      146 / 52        0 / 51
hold WNS (FF)                  +0.3 ps         -0.6 ps
SLVT share                     24.3%           24.4%
spine cells placed             126,964         126,197
spine utilization              36.3%           36.0%
=============================  ==============  ==============

The RTL and the placement settings are those of run 08. The record does not separate the effect of the
partition's final views from that of the ring chain's budgets.

3 Clock tree
============

Trials on run 08's placement (scratch runs of the tree and of post_cts.tcl up to the repair, slow corner
latency, fast corner hold) showed why the tree of run 08 failed. The tree builder puts the clock gates and the
partitions on one macro tree and delays only the free flops by the partitions' own insertion (16 delay buffers,
270 ps at FF), so the gated flops were clocked up to 280 ps before the free ones: 4,700 endpoints failed hold
before repair, most of them between gated and free flops of one unit. The flow now

- holds the partitions' clock pins out of the tree builder and feeds each from the ``clk`` port by a chain of
  BUFx16f every 80 um, with BUFx4 delay buffers ahead of the pin that put the middle of the partition's own
  tree (163 to 333 ps in its slow view) on the mean arrival of the top's flops;
- clones clock gates whose registers spread over more than 80 um (the refill egress's span the 330 um south
  strip): 18 gates gained 28 clones;
- clusters the gates by eight within 60 um, with the levels of gated and free branches balanced;
- removes the overflow engine's placement region before the tree, since the flow's legalization right after the
  tree stopped on 21 clock buffers inside it (DPL-0036, first attempt);
- stops setup repair after 600 iterations. A second attempt with ``-max_passes 1000`` went past 1,050
  iterations (``-max_passes`` bounds each endpoint, not the repair) and was stopped: WNS went from -385 to
  -179 ps by iteration 700 and -162 ps by 1,050.

=============================================  ==============  ==============
Figure (trials on run 08's placement)          Run 08 tree     Run 10 settings
=============================================  ==============  ==============
hold violators at FF before repair             4,700           2,954
mean top flop arrival at SS                    715 ps          622 ps
=============================================  ==============  ==============

The third attempt ran the step in 60 minutes. The top's flops arrive at 547 ps on average at SS. The south
partitions' pins arrive at 296 ps (209 ps along the chain and three delay buffers), the north ones at 347 ps
with no delay buffer, so their registers run 510 to 656 ps against 459 to 604 ps in the south pair. After the
tree, setup stood at -385 ps over 1,735 endpoints, and 600 iterations took it to -192 ps (TNS -114 ns, 1,500
endpoints). Hold repair found 4,942 endpoints and took TNS from -134 ns to -12.6 ns, but left -191 ps on the
scan input of ``u_allocator/u_ready/written[13]`` (RSZ-0064). The legalized database holds 142,898 cells.

4 Global routing
================

Global routing stopped twice on the flow. First on six pairs of east scan ports on one position (GRT-0080):
the floorplan's even split of the 260 east ports between M4 and M6 puts 130 on M6, which has 125 tracks in the
channel. flow/pin_tracks.tcl now moves each later port of a pair to the nearest free track before global routing
(six scan outputs moved to M4, within 0.1 um). Then the router met overflow and, in its congestion passes,
dropped the tree's non-default rules one net at a time: 13 of 30 passes took an hour, with 23,223 overflow left
at the tenth. With the rules taken off the 465 clock nets that carry them (flow/pre_global_route.tcl), the
passes ran faster, but the fifth still left 26,208 overflow on 15,413 gcell edges, and the run was stopped as not
converging. The overflow of that pass by 40 um bins (report congestion-5.rpt, columns x, rows y, in um):

::

    y\x      0    40    80   120   160   200   240   280   320
     320     0     0     0   167   425   114     0     0     0
     240     0     0    25     6    10    69     0     0     0
     200     0     0   910  1457  2640  1770   149     0     0
     160     0     0  3366  3678  4489  3345   730     0     0
     120     0     0   612    39    12   660   364    70    39
      80     0     0     0     0     0   150   350   350   195

Nearly all of it lies at mid-height, between y = 160 and 240 um, where the channels between the stacked
partitions meet the spine (x = 121 to 225 um), and 10,656 of it on edges without capacity at the partitions'
spine-facing edges, where the partitions block M1 to M6. The nets are the allocator's in most cases (87,846
mentions in the report, against 17,141 for the spill ingress). The top therefore has no route, GDS or sign-off
run yet.

5 Clock tree figures
====================

``make check-tree LEVEL=repack TREE_STAGE=4_cts`` on the tree of this run, with placement parasitics:

=====================================  ==========  ==========  ======
Figure                                 Typical     SS          Limit
=====================================  ==========  ==========  ======
insertion, clk to the latest register  454.6 ps    593.5 ps    595 ps
skew over all registers                155.8 ps    202.4 ps    100 ps
clock pin slew                         90.4 ps     95.5 ps     60 ps
SLVT share                             24.6%       24.6%       28%
=====================================  ==========  ==========  ======

The latest register is inside ``u_part1``, the earliest a refill egress skid register (299 ps typical). The
partitions' clock pins arrive at 296 and 347 ps at SS (post_cts.tcl), over the 245 ps of the plan's split:
the chain to the north partitions takes 347 ps by itself, and the south pair was delayed to 296 ps to meet the
top's flops.

6 Placement density trial
=========================

A scratch placement of the same floorplan at a target density of 0.45 (0.60 in the flow), followed by one
global routing pass with congestion allowed and no congestion passes, against the same pass on run 10's own
placement (both before the clock tree, so neither figure compares with section 4):

=========================================  ==============  ==============
Figure (one pass, congestion allowed)      Density 0.60    Density 0.45
=========================================  ==============  ==============
overflow                                   44,949          52,448
on edges without capacity                  8,047           13,532
x = 120 to 160 um (west edge of spine)     24,380          14,902
x = 200 to 240 um (east edge of spine)     14,219          29,856
x = 160 to 200 um (middle of spine)        2,290           739
=========================================  ==============  ==============

At either density the overflow sits in the columns of the spine that face the partitions, where each
partition's 1,425 pins arrive on M4 and M6, and not in the middle of the spine. Spreading the cells moved them
into those columns and made it worse. Two further scratch placements kept the spine's 12 um columns beside the
partitions (from the south strip up) under a placement blockage, first of 20% maximum density, then soft. The
global placer stopped on both (GPL-0307, divergence), so neither reached global routing.

7 What follows
==============

- Keep the columns in front of the partitions' pin fields for the wires that reach the pins: soft or partial
  placement blockages along the spine's edges, judged by one global routing pass before the clock tree, with the
  pin layers of the partition and the width of the spine as the other levers.
- Place the floorplan's pins by track capacity, which pin_tracks.tcl now mends after the fact.
- Stitch the top's scan chains in order of clock arrival, so that no chain joins branches far apart in latency
  (the remaining hold misses), and bring the north partitions' chain within 245 ps.
- The partition was rebuilt from its placement with this flow (scratch, 6 threads): its DEF, netlist and SPEF
  equal those of run 09, so run 09's layout stands for the current scripts.
