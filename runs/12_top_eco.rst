=============================================
Run 12: ECO on the routed top
=============================================

1 Run
=====

``make repack-eco REPACK_CORES=8`` on run 11's final database, with the flow of this record's commit. The stage
runs in a flow variant of its own (``eco``), so run 11's routed and final databases stay as they were:

- flow/eco.tcl reads run 11's 6_final.odb with its extracted SPEF (read once for each corner), the source SDC with
  the tree built and ``scan_en`` free (as after the clock tree step), and repairs slew, capacitance and hold. It
  legalizes only the new and resized cells, with every other cell locked and one free site on each side of each
  new cell, and destroys the wires of every net whose pins changed, moved or appear in the routed stage's DRC
  report. Every net keeps the guides of run 11's global route, and the incremental global route gives the new
  and changed nets theirs.
- flow/eco_route.tcl routes those nets in detail, repairs antennas, places fill and connects the supplies, and
  writes 6_1_fill.odb. ORFS's own final report (extraction, timing, drop) and GDS merge then run on the variant.

Both scripts are run through ORFS (``make run``) with the top's settings, so the cell bars, routing layers,
padding and margins are the flow's own.

2 Why
=====

Run 11's whole sign-off (runs/11, section 12) failed routing on one M6 short and left electrical (1,129 pins over
the slew limit at SS) and hold (-26.9 ps at FF on 120 endpoints) open. The flow skips repair after global routing
(``SKIP_INCREMENTAL_REPAIR``, since it stopped detailed routing while the clock was missed by far), so nothing had
repaired slew after the clock tree step. All three are changes of a few thousand nets on a routed database, which
an ECO round makes without rerouting the other 150,000.

3 Repair
========

From the ECO step's own lines (``eco`` lines of 5_4_eco.log; timing with run 11's SPEF, so the nets that the repair
changed are counted by the resizer's estimate):

======================  ============  =========  ==========  ==========
Step                    Setup (SS)    Hold (FF)  Slew (SS)   Capacitance
======================  ============  =========  ==========  ==========
start                   -296.6 ps     -26.9 ps   1,135 pins  4 pins
test_mode buffer        \-            \-         \-          \-
repair_design           -296.6 ps     -26.9 ps   157         3
repair_timing -hold     -296.6 ps     +10.0 ps   157         3
======================  ============  =========  ==========  ==========

- ``test_mode`` met both reset synchronizers' bypass gates straight from its port, with 600 ps of slew at SS. The
  flow's port buffering skips inputs under case analysis, so the ECO gives such a port a BUFx4 beside its pin.
  It was the only input that met a logic cell directly.
- repair_design found 324 slew and 7 capacitance violations and inserted 320 buffers in 319 nets (32 cells
  resized). The 157 pins still counted after it are mostly the drivers of the nets it split, whose SPEF still
  holds the whole old wire until they are extracted again; the final report's extraction gives their real slew.
- Hold repair (margin 10 ps) inserted 846 buffers and ended at +10.0 ps.
- 1,199 cells are new, resized or moved. The legalizer placed them with no failure; the largest move was 77 um.

4 Routing the changed nets
==========================

Three things had to be learnt about detailed routing on a routed database of this size.

- The first attempts stopped early in detailed routing with::

      [ERROR DRT-1231] Pin u_refill_egress/page_data\[80\]$_DFF_P_/SE does not have access point

  It came back on every attempt: with the pin's net left as routed; with every signal net of each cell on a
  rerouted net of at most 16 pins routed again (6,892 nets in all); and with the new cells kept a site away from
  their neighbours. The flop, its neighbours and the pin are those that routed in run 11 (checked in the
  checkpoint database: all eight neighbouring hold buffers were already there). eco_route.tcl now catches the
  error, reads the pin from its own log, moves that one cell to another legal place with every other cell
  locked, and routes all its nets again. The flop moved from (126.468, 51.300) to (131.976, 49.410) um, and
  detailed routing then went past the point where it had stopped.
- That route kept guides only for the nets to route, to spare the others. It converged to no violation in a
  few iterations, but detailed routing had read no wire of the nets without guides (its wire length was
  170,721 um against 2,177,922 um in run 11) and wrote them back with none: eco_route.tcl stopped on its own
  check, ``eco_route: the design has unrouted nets``, with 144,700 nets unrouted. So the new routes had been
  made without the old wires as obstacles, and the old wires could not simply be put back.
- eco.tcl now leaves every net its guides, and the widening to neighbouring nets was dropped. Detailed routing
  then rerouted every net in its guides (section 6).

The checks that the scripts make were seen to fail on bad input: a DRC report that names a net the database
does not have stops eco.tcl (``eco: ... bad_drc.rpt names no net no_such_net``, on a scratch copy of the
partition).

5 Flat timing's drivers without parasitics
==========================================

``make flat-sta`` had left 1,878 drivers without parasitics on run 11's layout (runs/11, section 11). flow/flat_sta.tcl
now groups them by the first part of their name. On run 11's layout at SS in function mode (setup -301.6 ps as
before): 265 under each partition, 15 under ``u_overflow_engine``, and one each under the unread ``spill_key``
bits, among others. The partition has 273 outputs, so the 265 are most likely its output port nets, which the
flat netlist joins to the top's nets while each SPEF describes only its own side. That was read from the counts,
not proved net by net.

6 Results
=========

Detailed routing of the ECO variant ran 21 iterations in 2 h at 8 threads (7,177 s) and ended with no violation
(eco_route_drc.rpt). It started from 61,795 violations after the first pass, as a route from scratch would, so in
this OpenROAD the round rerouted every net within run 11's guides rather than only the changed ones. The wire
length is 2,184,047 um with 1,756,084 vias (run 11: 2,177,922 um and 1,732,883). The antenna check found no
violation. The finishing report took 11 minutes and the GDS merge followed.

==================================  ==========================  ==========================
Figure                              Run 11                      Run 12 (ECO)
==================================  ==========================  ==========================
flow's final report, setup (SS)     -296.6 ps, TNS -169.5 ns    -302.8 ps, TNS -162.5 ns
flow's final report, hold           -25.9 ps                    -6.5 ps
standard cells                      156,041, 19,772 um2         157,208, 19,860.5 um2
DRC after detailed routing          1 (M6 short)                0
==================================  ==========================  ==========================

``signoff run signoff/repack.toml --only slack,electrical,frozen,parasitics -j 6`` on the ECO variant's layout
(this record's commit; the other checks were not run on it):

===========  ======  ================================================================================
Check        Result  Figure (run 11's sign-off in brackets)
===========  ======  ================================================================================
frozen       pass    5 of 5: logic, ports, clock tree, pins and outline as in run 11's final database
parasitics   pass    3 of 3
electrical   open    278 pins over the slew limit at SS (1,129), 1 over the capacitance limit (4); worst
                     ``u_ring_reset_sync/_07_/A`` at 750.6 ps, behind the new ``test_mode`` buffer
slack        open    setup -302.8 ps at SS on 1,662 endpoints (-296.6 ps, 1,727); hold -6.6 ps at FF on 1
                     endpoint (-26.9 ps, 120); shift setup -46.9 ps on 61 endpoints from ``rst_n`` (-17.4 ps, 25)
===========  ======  ================================================================================

Hold and capacitance are nearly closed and three quarters of the slew misses are gone. What is left of the slew
misses sits on nets that the repair split or made: it judged them with the resizer's estimate, which had no wire
parasitics here (EST-0027, wire load models), so a long new net such as ``test_mode``'s buffer output got no
repeater. Setup is 6 ps worse after the new route of every net. The shift-mode miss on ``rst_n`` grew from -17.4
to -46.9 ps; that was not traced.

7 What follows
==============

- A second ECO round that repairs slew from placement or global-route parasitics of the new nets, not from
  wire load models, and buffers ``test_mode``'s long net; with the whole design rerouted by each round, it costs
  about 2 h 30 min to GDS at 8 threads.
- The whole sign-off run of this layout (routing, drc, clocks, levels and the rest were not run on it).
- Setup (about -300 ps in the allocator and the spill ingress' slot drive), the top's clock tree and the
  synthesis names that fail the rtl check all need a new top run from synthesis.

8 Layout
========

The routed top after the ECO stage (``make picture LEVEL=repack PICTURE_STAGE=6_final PICTURE_PIXELS=1600``).
M7 (pink) carries most of the spine's vertical wires, and the strip at the south edge holds the spill and refill
pins' fan-out.

.. image:: ../doc/images/repack_final.png
