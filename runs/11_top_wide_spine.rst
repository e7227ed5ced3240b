=============================================
Run 11: top level on a 140 um spine
=============================================

1 Run
=====

``make repack-final`` on the frozen RTL (9a52b5d) with the flow of commit 71f915c: floorplan and placement
at 8 threads, the clock tree step at 8 threads, routing and GDS at 12 threads. The synthesis of run 10 was kept,
since nothing before the floorplan changed.

2 Why global routing did not converge
=====================================

Run 10's placement was read again with a net-by-net count of the wires that cross horizontal cuts of the spine
(every net whose pins lie on both sides of the cut), and with one pass of the global router with congestion
allowed and no congestion passes. Three causes came out.

The spine was too narrow for its wires. At mid-height 4,777 nets crossed the 102 um spine, 2,323 of them the
allocator's own, against about 4,650 vertical tracks left by the platform's 25% reserve and the power straps.
The floorplan had sized the spine by cell area (102 um at 50%) and by the 3,000 signals at its south end (85 um),
not by the spine's own logic.

======  ==========  ==========================================================
Cut y   Nets        Largest groups
======  ==========  ==========================================================
100 um  3,099       repair buffer nets 1,091, spill ingress 741, allocator 443
200 um  4,777       allocator 2,323, repair buffer nets 1,602, part_spill_data 423
280 um  2,498       repair buffer nets 1,361, allocator 517, part_refill_data 269
======  ==========  ==========================================================

Nets that feed one input of both partitions on one side were routed inside the partitions. Their two pins lie
on one vertical line 190 um long at the partitions' spine edge, inside the blocked gcell column, and the router
ran the wire along that column, where M1 to M6 have no capacity. On run 10's placement repair had split most of
these nets (19 were left), but on the wider spine 472 remained and left about 70,000 overflow inside the
partitions.

M3 took most of the overflow (66,486 of 99,536 on run 10's placement), while M5 and M7 were used at 51% and 43%.

3 Fixes
=======

- The spine is 140 um wide and the die 384.08 x 402.84 um. At 55% use of the 64.2 vertical tracks per um, the
  4,777 nets need 135 um (doc/plan.rst, section 6.2).
- Every partition input that both partitions of one side share gets a buffer of its own beside its pin, 2.5 to
  13 um into the spine, in eight columns taken in turn so that the shared vertical wires spread over several
  gcells (flow/repack/partition_inputs.tcl, before detailed placement). The clock port's net is left to the tree.
  944 buffers were added.
- Global routing keeps 10% of M5 and M7 in reserve instead of 25%. Above the rows these layers meet no cell pin,
  and their power straps are already blocked out (flow/pre_global_route.tcl).
- The scan chains of the top take the leaves of their segment latest clock first, so that no shift path
  launches later than it captures (flow/scan_stitch.tcl, SCAN_LATEST_FIRST). On run 10's tree, chain 70's worst
  step from a flop to the next went from +43.2 ps to +1.5 ps.

One global routing pass with congestion allowed, before the clock tree, on each placement:

=========================================  ==========  ==========  ==========  ==========
Figure (one pass, no congestion passes)    102 um      102 um      140 um      140 um
=========================================  ==========  ==========  ==========  ==========
M5 and M7 reserve                          25%         10%         10%         10%
stacked-input buffers                      no          no          no          staggered
overflow, all layers                       99,536      59,232      153,815     17,538
M3 overflow                                66,486      39,368      69,093      12,096
=========================================  ==========  ==========  ==========  ==========

The last placement then routed with no overflow after its congestion passes (16 minutes, 30 passes allowed).
A placement at a target density of 0.50 on the 140 um spine gave -205 ps against -159 ps at 0.60 and was dropped.

4 Placement
===========

=============================  ==============  ==============
Figure (SS, ideal clocks)      Run 10          Run 11
=============================  ==============  ==============
setup WNS                      -262.5 ps       -159.9 ps
setup TNS                      -72.7 ns        -46.9 ns
hold WNS (FF)                  -0.6 ps         0.0 ps
spine cells placed             126,197         126,814
spine utilization              36.0%           27.3%
SLVT share                     24.4%           23.9%
=============================  ==============  ==============

The allocator now spreads over 140 by about 200 um instead of 100 by 240 um, which shortens its nets. The first
clock tree step stopped in post_cts.tcl (``clock net u_part0_clk_input is not driven by one port``): the stacked
input buffers had also taken the partitions' ``clk`` pins. The clock nets are now skipped, and only the detailed
placement substep, which runs that script, was run again on the same global placement.

5 Clock tree
============

The tree step took 66 minutes. The top's flops arrive at 617.7 ps on average at SS (547 ps in run 10), since the
wider spine spreads the sinks. The chains and delay buffers put the south partitions' pins at 352 to 354 ps (five
delay buffers each) and the north ones at 391 to 393 ps (one each), so their registers run from 515 to 702 ps.
Setup repair (600 iterations, 28 minutes) took WNS to -180.3 ps over 966 endpoints. Hold repair found 8,436
endpoints and left -59.0 ps on ``u_overflow_engine/u_port/ovf_req_valid`` (RSZ-0064), with hold TNS -2.7 ns
against -12.6 ns in run 10. The worst hold path is no longer a scan input.

6 Global routing
================

Global routing converged with no overflow after six congestion passes (6 minutes, against a stopped run of more
than an hour in run 10).

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1847998        571328           30.92%             0 /  0 /  0
    M3             2431977       1107139           45.52%             0 /  0 /  0
    M5             2020594        767603           37.99%             0 /  0 /  0
    M7             1520251        415075           27.30%             0 /  0 /  0
    Total         10826044       3761819           34.75%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2435521 um

With global routing parasitics the setup WNS is -238.2 ps (TNS -128.6 ns, 1,610 endpoints) and hold -41.3 ps
(116 endpoints). Antenna repair found no violation. Detailed routing was started with timing this far from met,
because this run's purpose is the first complete layout and sign-off run of the top.

7 Detailed routing
==================

Detailed routing ran 64 iterations in 1 h 55 min at 12 threads, with a peak of 46.9 GB (the machine has 48 GB;
a 16 GB swap file was added outside the flow while it ran, and was not used). The violations fell from 58,526
after the first pass to 1,164 after the fourth and 5 after the eleventh, and one short was left at the end.
The total wire length is 2,177,922 um with 1,732,883 vias, and the antenna check found no violation.

::

    violation type: Short
        srcs: net:part_refill_data\[432\] inst:u_part1
        bbox = (121.9730, 332.5440) - (122.0400, 332.5760) on Layer M6

The short lies on the spine edge of ``u_part1``, where the refill data pin meets the partition. It is left for a
scripted repair on the routed database.

8 Final report
==============

The first final report stopped in the drop analysis, since the platform gives the top's M8 and M9 straps no
resistance::

    [WARNING PSM-0020] M8 has zero resistance.
    [WARNING PSM-0020] M9 has zero resistance.
    [ERROR PSM-0021] Resistance map constains invalid values.

flow/repack/pre_final_report.tcl now sets them to the extraction rules' values (8.4e-3 and 8.9e-3) before the
report, and the finishing stage was run again.
The second finishing run completed the report and the GDS merge with the partition's layout. The static drop
of the flow's report (its own power estimate, not sign-off's workload) was 11.4 mV on VDD and 12.3 mV on VSS.

The final report, which reads the extracted SPEF once for both corners:

=====================================  ==================================
Figure (6_report, extracted)           Run 11
=====================================  ==================================
setup WNS (SS)                         -296.6 ps, TNS -169.5 ns, 1,764 endpoints
hold WNS                               -25.9 ps, TNS -1.06 ns, 120 endpoints
standard cells                         156,041, 19,772 um2
DRC after detailed routing             1 (M6 short at ``u_part1``)
=====================================  ==================================

Setup lost 58 ps from global to detailed routing, against the 20 to 45 ps that other tops gained there, so the
worst paths are now wire-bound.

9 What follows
==============

- The whole sign-off of the top (``signoff run signoff/repack.toml --record``) and the project checks on this
  layout (flat timing, check-floorplan, check-tree, scan shift) were started on it after this record was written.
- The M6 short at ``u_part1`` gets a scripted repair on the routed database.
- The top's clock tree misses insertion, skew, clock pin slew and the partitions' 245 ps on this spine, and the
  allocator and the crossing paths miss setup by up to 297 ps. Both need work before the late ECO.

10 Sign-off, first lines
========================

The sign-off run of this layout could not read its final netlist in the checks that go through Yosys::

    ERROR rtl          0 of 1 items passed, 33 s
            error run: yosys exited with 1: .../layout/final.v:469521: ERROR: Cannot add cell
            `\u_part0_clock_delay_1' because a signal with the same name was already created at
            .../layout/final.v:128409.7-128409.28!

post_cts.tcl had given each delay buffer ahead of a partition's clock pin and its output net the same name, which
the database allows and a Verilog netlist does not (12 nets). The same clash is behind the SPEF warnings
``pin u_part0_clock_delay_4:16 not found`` of the final report. Renaming the nets in post_cts.tcl would rebuild the
top from its clock tree, so the finishing stage renames every net that shares an instance's name before it writes
the database, netlist and SPEF (flow/repack/pre_final_report.tcl, commit e42285c), and only the finishing stage
was run again on the routed database. A first attempt with the rename in post_cts.tcl had started the clock tree
step again, since that file's hash changed. It was stopped before it wrote a database, post_cts.tcl was put back,
and the stamps of the unchanged clock tree and route databases were marked again with ``make -t``.

11 Second sign-off run and project checks
=========================================

After the finishing stage renamed the 12 nets, ``signoff run signoff/repack.toml -j 8 --record`` was started on
the layout (commit ce03e3f for the flow). The routing check (and the project-level checks after it) had not ended
when this section was written, about an hour into the run. The checks that had ended:

===========  ======  ================================================================================
Check        Result  Figure or first failing item
===========  ======  ================================================================================
lock         pass    2 of 2
design       pass    14 of 14
bench        pass    16 of 16
coverage     pass    3 of 3
gatesim      pass    24 of 24, on the synthesized and final netlists
equiv        pass    6 of 6
placement    pass    4 of 4
grid         pass    7 of 7
macros       pass    11 of 11
parasitics   pass    3 of 3
corners      pass    11 of 11
power        pass    4 of 4 (partition power from its Liberty view only, so an estimate)
ir           pass    1.17% worst drop on VDD and VSS, static, over the 18 M9 pin shapes of each
size         open    102,720 cells against 48,000 (repack:size)
mutants      open    as in signoff/pending
structure    fail    64 unread inputs (``spill_key`` bits and others) not listed under ``[[allow]]``
crossings    fail    ``ring_rst_n`` in shift mode matches no listed crossing
electrical   fail    1,129 pins over the 320 ps slew limit at SS, 4 over the capacitance limit
slack        fail    setup -296.6 ps at SS (1,727 of 39,661 endpoints), hold -26.9 ps at FF (120)
rtl          fail    6,251 of 16,981 registers differ from the RTL, 591 RTL registers unmatched, 11 macro inputs
sdc          pass    23 of 23
constrained  pass    19 of 19
exceptions   pass    3 of 3
lvs          pass    7 of 7, metal and vias traced to the cells' pins (the kit has no LVS deck)
clocks       fail    port register skew 132.3 ps at SS against 45.5 ps, clock pin slew 218.9 ps on 5 pins
drc          pass    3 of 3, on 320 of the die's 1,599 windows (the command's sample), 72 minutes
===========  ======  ================================================================================

The project's checks on the same layout:

- ``make check-floorplan LEVEL=repack`` on 6_final: 36 of 36 pass.
- ``make scan-shift LEVEL=repack``: 129 chains traced to their ports, 32,836 flops, 10,637 bits compared, pass.
- ``make flat-sta``: setup -301.6 ps at SS in function mode and -17.4 ps in shift mode, hold -26.9 ps at FF in
  both modes. 1,878 drivers were left without parasitics in the flat netlist. That was noticed and not yet
  traced.
- ``make check-tree LEVEL=repack`` with the extracted SPEF: insertion 533.7 ps typical (pass) and 699.4 ps at SS
  (miss), skew 178.2 ps typical and 245.8 ps at SS, clock pin slew 218.9 ps typical.

The slew misses come from nets that no repair has touched since the tree (``SKIP_INCREMENTAL_REPAIR`` after
global routing), among them the ring reset synchronizer's fan-out. The structure and crossing items are sign-off
configuration that the top had not met before, since no earlier top run reached them.

12 Whole sign-off run
=====================

With the unread key bits listed under ``[[allow]]`` and ``ring_rst_n`` taken out of the shift-mode crossing entry
(commit 731c622), ``signoff run signoff/repack.toml -j 8 --record`` ran in full on this layout in 1 h 46 min and
ended::

    SIGNOFF FAIL repack (not signed off): 21 passed; failed: routing, levels; open: mutants, size, rtl, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

===========  ======  ================================================================================
Check        Result  Figure or first failing item
===========  ======  ================================================================================
structure    pass    7 of 7; 64 unread inputs listed (key bits 4 and 5 of each lane)
crossings    pass    9 of 9
routing      fail    one M6 short, ``part_refill_data[432]`` against ``u_part1`` at (122.007, 332.560) um
levels       fail    ``lane_partition``: no passing run of the partition has judged its GDS
goals        pass    3 of 3 (8, 8 and 6 cycles)
electrical   open    1,129 pins over the slew limit at SS, 4 over the capacitance limit
slack        open    setup -296.6 ps at SS (1,727 endpoints), hold -26.9 ps at FF (120), shift setup -17.4 ps
clocks       open    port register skew 132.3 ps at SS, clock pin slew 218.9 ps typical on 5 pins
rtl          open    6,251 of 16,981 registers differ, 591 and 503 registers without a partner
size         open    102,720 cells against 48,000
mutants      open    25 of 30 caught (83.3%)
===========  ======  ================================================================================

The other checks passed as in section 11 (drc again on 320 sampled windows). The routing check tried three tile
sizes (13, 17 and 21 um, each in six strips) and kept only the short, which the flow's own report had given too.
The record wrote 16 figures to runs/signoff.csv, among them 2,177,920 um of wire and 49.1 mW on the workload.

The rtl failure was traced in the check's list of unproved points. The top's synthesis names the per-bucket
arrays of the allocator and the overflow engine by word: the RTL's ``sum[0]`` to ``sum[15]`` (8 bits each) are
``sum[0]`` and ``sum[1]`` (64 bits each) in the netlist, and ``fill``, ``page_slot``, ``open_slot``,
``open_regs``, ``head_page`` and ``tail_page`` alike. So 591 RTL registers and 503 netlist registers find no
partner, and the 6,251 registers that they feed compare unequal. equiv proves the final netlist equal to the
synthesized one, so the layout keeps the synthesized logic. The cure is in synthesis, where each register must
keep its RTL name before mapping; it needs a new top run.
