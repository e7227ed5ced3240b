============================================================
27 Top: pin-dense steering cells padded (placement probe)
============================================================

1 Run
=====

A placement of the top (``make repack-place``, four threads, build folder p27a) from run 26b's floorplan, with a
scratch copy of flow/pre_detail_place.tcl that pads a cell only where its master has at least
``PLACE_PAD_MIN_PINS`` signal pins, given in the environment::

    PLACE_PAD_INSTANCES="u_allocator/u_steer/* u_allocator/u_rank/*" PLACE_PAD_SITES=1 PLACE_PAD_MIN_PINS=5

Commit ea5d1fd puts the copy in flow/pre_detail_place.tcl and the three settings in flow/repack/config.mk; the
copy and the settings equal the committed ones, so 27a's placement stamp was renamed to that commit's hash, and
its tree step (``make repack-cts REPACK_CORES=8``) was started in the same build folder.

2 Cause
=======

Run 26b's detailed route stalled in one box of 6 by 6.5 um on the steering (runs/26, section 9), which holds the
steering's lane selects (AO32x1, AO33x2, OR4x1, OR5x1) side by side. Run 24 padded every steering and rank cell
by two sites and broke the legalizer's padding in the narrower region (DPL-0033); padding only the cells with
five or more signal pins by one site asks for less room.

3 Result
========

=============================================  ===============  ===============
Figure                                         26b              27a
=============================================  ===============  ===============
cells padded                                   0                15,231
WNS at detailed placement                      -127.0 ps        -123.7 ps
TNS at detailed placement                      -9.54 ns         -9.70 ns
densest 8 um window in the region (pins/um2)   21.0 (156, 200)  21.0 (160, 216)
the window at (156, 200) um                    21.0             20.7
windows at 16 pins/um2 or more (of 952)        249              245
unique instance access patterns (pin access)   717              1,067
=============================================  ===============  ===============

WNS and TNS are reports/asap7/repack/base/place_summary.txt; the windows are a script of the session over the
placed databases (cell signal pins in 8 um windows at 4 um steps, from x 136 um and y 148 um to x 252 um and y 288 um). The
legalizer kept the padding (no DPL-0033) and placement timing is the same within 4 ps. The padding spaces the
cells inside the window but does not take pins out of it: the densest windows hold as many pins as before.
Whether the gaps let detailed routing reach the pins is not judged; the global-route probe measures demand, not
pin access.

The global-route probe of run 26 (runs/26, section 5; the flow's layer reserves, no clock tree, no repair, two
threads) on the placed database:

=============================================  ===============  ===============
Figure                                         26b              27a
=============================================  ===============  ===============
last rip-up iteration                          8                8
overflowing gcells after iteration 5           32               16
wire length (um)                               2,336,864        2,339,803
=============================================  ===============  ===============

The padding costs no wire and halves the probe's overflow after five iterations. Neither probe measures pin
access.

4 Tree step
===========

``make repack-cts REPACK_CORES=8`` on 27a took 31 minutes (the project's tree script 25 min 49 s of it). Insertion
and skew from ``make check-tree TREE_STAGE=4_cts TREE_CORNER=slow`` on the placement estimate, setup and hold
from the step's last lines (``worst slack max`` and ``min``):

=================================  =====================  =====================
Figure                             26b                    27a
=================================  =====================  =====================
insertion delay (595 ps)           571.5                  571.7
skew (100 ps)                      90.1                   90.3
clock pin slew at SS               81.2                   88.3
SLVT share (28%)                   21.2%                  21.1%
partitions' register window        487.8 to 552.6 ps      510.4 to 554.5 ps
partitions' clock pins at SS       not read               298.4 to 307.8 ps
setup after the step (SS)          -18.7 ps               -16.4 ps
hold after the step (FF)           -38.8 ps               -13.9 ps
hold endpoints before the repair   6,098                  7,026
=================================  =====================  =====================

check-tree passes every item. The hold repair stopped again with RSZ-0064, now at -13.9 ps on
``u_allocator/u_fill_base_bank/q[61]``. The partitions' clock pins (298.4 to 307.8 ps against the plan's 245 ps)
come from the delay buffers that centre their registers on the top's flops, as in run 25.

5 Open
======

- Pin access in the box is judged only by a detailed route; none of 27a ran. Its global and detailed route
  (``make repack-route REPACK_BUILD=<p27a> REPACK_CORES=8``) start from this tree step, whose stamps are current
  for commit ea5d1fd.
