========================================
Run 01: first placement of the partition
========================================

1 Run
=====

``make place`` on commit d22595b's partition RTL with the flow of the following commit. Synthesis at the slow
corner with LVT and RVT, the floorplan of ``flow/lane_partition/floorplan.tcl``, scan flops swapped in after the
floorplan, global and detailed placement on 4 threads. Figures are from
``build/lane_partition/reports/asap7/lane_partition/base/place_summary.txt`` and ``report_place.log``, with ideal
clocks and placement parasitics at SS (setup) and FF (hold), 5% derates and the specification's uncertainty.

2 Result
========

The placed partition meets setup at the slow corner with 18.8 ps to spare.

============================  =============================
Figure                        Value
============================  =============================
cells after placement         29,091
standard cell area            3,905 um2
SRAM area                     5,618 um2 (8 x fakeram_256x64)
core                          116.64 x 176.04 um
utilization (cells + SRAMs)   46.4%
setup WNS / TNS (SS)          +18.8 ps / 0
hold WNS (FF, before tree)    -12.3 ps
Vt mix                        58.6% LVT, 41.4% RVT, 0% SLVT
============================  =============================

The worst path runs from the ``spill_valid`` pins through an OR of the eight valids to the enable of the input
bank's clock gate::

    600.0  600.0 v input external delay
     16.6  616.6 v spill_valid[0] (in)
     42.9  659.6 v input1144/Y (BUFx2_ASAP7_75t_R)
     87.6  747.2 v _2352_/Y (OR4x1_ASAP7_75t_L)
     59.6  806.7 v _2354_/Y (OR3x1_ASAP7_75t_L)
    -53.5  825.5   library setup time
                  18.8   slack (MET)

The next paths run from the registered lane select through four buffer levels into the 32:1 lane multiplexer
and the write queue (+29.7 ps). The hold misses are on SRAM write data pins, which need 58 ps of hold, and are
left to hold repair after the clock tree.

3 Follow-up
===========

The clock gate enable path will lose the clock tree's early arrival at the gate. It is watched at the first
clock tree run. The first check of the placed database (``flow/check_place.tcl``) found 6,812 floating supply
pins on repair buffers, so a ``global_connect`` now follows detailed placement.
