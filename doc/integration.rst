=======================================
Repacking Crossbar Integration Notes
=======================================

1 Block
=======

``repack`` is a hard block of 384.08 x 402.84 um in ASAP7, placed beside the register file of one SM with its
south edge toward it. It contains a spine and four placements (``u_part0`` to ``u_part3``) of the hardened
partition ``lane_partition``. The west pair (``u_part0`` and ``u_part1``) is mirrored about the vertical axis. The
ports and their behaviour are specified in the Repacking Crossbar Interface Specification, and the floorplan in the
Repacking Crossbar Design Plan, section 6.

The views for integration come from the best routed layouts: the partition's sign-off layout (run 17, the ECO
variant of run 16) and the top after its ECO stage (run 12, of the earlier RTL). The figures of sections 2, 6 and
7 were measured on the hand-off run of runs 09 and 12. The block is not signed off, and section 11 lists what is
still missed.

2 Pins and layers
=================

The signal pins sit on the edge that faces their source. The table gives the pins of run 25's floorplan (the
south and north spans are those of run 12, which did not change), with coordinates from the lower left corner of
the die.

======  ================================================  =====  ==========  =======================
Edge    Ports                                             Pins   Layers      Span (um)
======  ================================================  =====  ==========  =======================
south   spill, refill, ``clk``, ``rst_n``                 2,322  M3, M5, M7  x from 107.07 to 277.01
north   overflow                                          544    M3, M5, M7  x from 126.15 to 257.88
west    ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,      100    M4, M6      y from 212.51 to 220.37
        ``ring_out_*``, ``scan_in[31:0]``,
        ``scan_out[31:0]``
east    ``scan_en``, ``test_mode``,                       224    M4, M6      y from 212.46 to 220.37
        ``scan_in[142:32]``, ``scan_out[142:32]``
======  ================================================  =====  ==========  =======================

``clk`` is at x = 192.02 um on M7, at the centre of the south pins. The west and east pins face the horizontal
channel between the south and north partitions. The block routes signals on M1 to M7 and its power grid on M8 and
M9, and the abstract blocks M1 to M9 over the whole die, so no chip-level wire may cross the block.

3 Views
=======

``make handoff`` (``flow/handoff.mk``) collects the views of both levels in ``build/handoff/``. The make
variable ``HANDOFF_VARIANT`` selects the layouts. ``frozen`` (default) takes the partition's sign-off layout
(``build/lane_partition/results/asap7/lane_partition/eco``) and the top's. ``eco`` takes the partition after the
late change, from ``build/lane_partition/results/asap7/lane_partition/late_fix`` with its views in
``build/repack/views/late``, and the
top built on it, which ``HANDOFF_TOP_RESULTS`` and ``HANDOFF_TOP_VIEWS`` name. It adds the frozen partition. Each
level has a folder of its own (``lane_partition``, ``lane_partition_eco`` and ``repack``), and the partition
budgets of section 7 are in ``port_budgets``. The files are listed below, with ``LEVEL`` standing for
``lane_partition`` or ``repack``.

=================================  =================================================================
File                               Contents
=================================  =================================================================
``LEVEL.gds``                      layout, the top's with the partition's merged in
``LEVEL.lef``                      abstract, from the final database
``LEVEL_slow.lib``                 timing view at SS, 0.63 V, 100 C
``LEVEL_typical.lib``              timing view at TT
``LEVEL_fast.lib``                 timing view at FF
``LEVEL.v``                        final netlist
``LEVEL.spef``                     extracted parasitics
``LEVEL_func.sdc``                 constraints of the function mode, as read on the final database
``LEVEL_shift.sdc``                constraints of the scan shift mode, as read on the final database
``lane_partition_budgets.sdc``     partition constraints with the port budgets of section 7
``lane_partition_budgets.rst``     the table of section 7
``MANIFEST``                       size, sha256 and source database or log of every file
=================================  =================================================================

Each timing view is written from the final database and its SPEF in a session of its own for its corner, from
the level's SDC without ``set_driving_cell``, which the view would otherwise count into every arc. The kit has one
set of extraction rules, so each level has one SPEF, and it serves every corner. Both SRAMs have only a typical
timing model, so every figure through an SRAM, and the views that contain one, are estimates. The mode
constraints are read from ``flow/sdc`` as it stands when the target runs, and MANIFEST records the hash of the
source file. A missing input stops ``make handoff`` with the file's name, and so do partition views that were
not written from the partition database being handed off. The late change's partition layout exists (run 21),
but no top of the current RTL is routed, so neither variant has been run on the current RTL.

4 Clocks
========

The block takes two clocks with no phase relation.

============  ===================  ================  ==================================================
Clock         Function mode        Shift mode        Notes
============  ===================  ================  ==================================================
``clk``       1.1 GHz (909 ps)     100 MHz           south centre, insertion at most 595 ps from the
                                                     pin to match the register-file tree, skew 100 ps
``ring_clk``  200 MHz (5.0 ns)     100 MHz           west edge, asynchronous to ``clk``
============  ===================  ================  ==================================================

The insertion delay of ``clk`` is budgeted as 245 ps from the pin to the clock pin of each partition and 350 ps
inside the partition. The clock pins of the partitions are reached at SS in 298.2 to 310.1 ps (earliest) and
340.5 to 355.3 ps (latest) on the layout of run 12, against the 245 ps. The insertion from the pin to any register
was 699.4 ps at SS on run 11 (533.7 ps at TT), over the 595 ps (section 11). Insertion delay is judged at SS, skew at
SS and FF, and clock pin slew at TT, each on the extracted layout (``make check-tree``).

Every path between the two clocks is a handshake with held data and ``sync_cell`` synchronizers, bounded to
909 ps. The clock uncertainty is 30 ps for setup and 8 ps for hold, with 5% on-chip variation (10% on the SRAMs).

5 Resets
========

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Each asserts asynchronously at its
pin and is synchronized in its own clock, so the outputs of the domain fall at the second edge after the pin falls
and the domain leaves reset at the second edge after the pin rises. The minimum lengths are listed below.

================  ==========================  ========================================
Reset             Minimum length              Must be reset with it
================  ==========================  ========================================
``rst_n``         16 ``clk`` cycles           the SM's spill and refill framing, the
                                              L1's overflow channel
``ring_rst_n``    4 ``ring_clk`` cycles       the ring controller
================  ==========================  ========================================

Either reset may be applied alone. The effect of each is given in the Repacking Crossbar Interface Specification,
section 8. In function mode each reset pin is bounded to one ``clk`` period (909 ps) from the pin to its
synchronizers and has no hold check. ``ring_rst_n`` also feeds a ``sync_cell`` in the ``clk`` domain
(``u_ring_running_sync``), which keeps the register block from serving a request that a ring reset has voided.

6 Port budgets of the block
===========================

The port budgets of the top are locked. Each delay is the time taken outside the block, relative to the clock
of the port, as a maximum with a minimum of 0.

=============================  ============  ==============  =====
Ports                          Clock         Input, output   Load
=============================  ============  ==============  =====
``spill_*``, ``refill_*``      ``clk``       330 ps          4 fF
``ovf_*``                      ``clk``       450 ps          10 fF
``ring_in_*``, ``ring_out_*``  ``ring_clk``  2.0 ns          4 fF
``scan_*``                     ``clk``       40% of period   4 fF
every port in shift mode       its clock     40% of period   4 fF
=============================  ============  ==============  =====

Every input is driven by ``BUFx4_ASAP7_75t_R``. The budgets count from the mean clock arrival at the block's
registers. They assume that the registers outside the block are clocked at that time, which the matched insertion
delay of section 4 provides.

7 Port budgets of the partition
===============================

Every partition port runs from a spine register to a partition register or back. The partition's own SDC gives
each port 600 ps outside the partition (450 ps for ``spill_valid`` and 40% of the period for the scan ports),
counted from the mean clock arrival at its registers. ``flow/port_budgets.tcl`` (``make port-budgets``) measures
what the routed top leaves. It times the top at SS in function mode with its SPEF and the partition's slow view,
and reads at each pin of each placement:

* the input arrival, the latest data arrival at the pin after the earliest clock at the partition's ``clk`` pin
* the output required time, the latest time after the latest clock at the ``clk`` pin at which the output may
  change and still meet the top's capture, from the worst path through the pin

The worst of the four placements is then moved to the partition SDC's reference by the partition's mean register
clock arrival at SS (279.9 ps, run 09). An output also gets back the 30 ps setup uncertainty that the top has
already taken, since the partition's SDC takes it again. A bus is written as one constraint when the figures of
all its bits lie within 5 ps, at its worst bit, and otherwise bit by bit. The minimum delays are not measured and
stay at 0.

The table gives the worst of the four placements for each port group on the top of run 12 and the partition of
run 09. "At clk pin" is the input arrival or the output required time after the clock at the partition's ``clk``
pin, and "Outside" is the delay outside the partition as the partition's SDC counts it. The margin is the budget
less the outside delay, so a negative margin means that the top takes more than the partition's budget leaves it.
The spread is the range of the outside delay over the bits of the group.

=================  ====  =========  ========  ========  ========  ======  ======
Ports              Bits  Worst at   At clk    Outside   Budget    Margin  Spread
                                    pin (ps)  (ps)      (ps)      (ps)    (ps)
=================  ====  =========  ========  ========  ========  ======  ======
``read_freeze``       1  u_part3       727.4     447.5     600.0   152.5     0.0
``read_pair``         2  u_part3       681.6     401.7     600.0   198.3    76.5
``read_slot``         6  u_part3       571.2     291.3     600.0   308.7    47.6
``read_valid``        1  u_part3       565.9     286.0     600.0   314.0     0.0
``rst``               1  u_part3       559.2     279.3     600.0   320.7     0.0
``scan_in``          16  u_part0      1036.6     756.7     363.6  -393.1   138.4
``spill_data``     1024  u_part1       913.8     633.9     600.0   -33.9   413.1
``spill_odd``         1  u_part2       563.7     283.8     600.0   316.2     0.0
``spill_pair``        2  u_part0       586.6     306.7     600.0   293.3    15.1
``spill_sel``        40  u_part0       635.6     355.7     600.0   244.3   141.8
``spill_slot``       48  u_part0       706.4     426.6     600.0   173.4   191.7
``spill_valid``       8  u_part2       708.5     428.6     450.0    21.4   188.4
``refill_data``     256  u_part3       388.6     770.3     600.0  -170.3   301.2
``refill_valid``      1  u_part0       361.5     797.4     600.0  -197.4     0.0
``scan_out``         16  u_part1       423.8     735.1     363.6  -371.5    95.5
=================  ====  =========  ========  ========  ========  ======  ======

Every control input meets its budget, ``spill_valid`` by 21.4 ps. The worst ``spill_data`` bit arrives 33.9 ps
after its budget, and the bits of that bus spread over 413 ps. The top takes ``refill_data`` and ``refill_valid``
170.3 and 197.4 ps earlier than the budget allows. These are the pins at which the flat timing of run 11's layout
fails (``make flat-sta``, -69.4 ps into ``spill_data`` of ``u_part1`` and -169.0 ps from ``refill_valid`` of
``u_part0`` to a clock gate of the refill egress), and the cause on the top's side has not been traced. The scan
ports run between the block's scan ports and the partition through buffers only, so in function mode the 40%
budgets of both levels fall in one period. ``scan_en`` is held constant in function mode and has no budget.

The partition of run 09, timed at SS with ``lane_partition_budgets.sdc`` in place of its own SDC, misses by
147.7 ps at ``refill_valid`` and by 111.2 ps on a path from a scan input. A partition that meets its own
budgets can therefore still miss in the top at these pins.

Flat timing (``make flat-sta``) links the top's netlist with the partition's netlist in all four placements,
reads each level's SPEF and the top's constraints, and fails on negative setup slack at SS or hold slack at SS or
FF, in both modes. The top's constraints see the partition as a black box and derate only the link SRAM, so the flat
run gives the 32 record SRAMs the same 10% derate after reading them.

8 Power
=======

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9 straps of the top grid (1.6 um wide at a
21.6 um pitch, with M8 below at the same pitch), 18 shapes on each net. Inside, the partitions take their supply
on M6 from the top's M7 straps. The SRAM power figures used for the IR analysis are listed below.

=====================  =====  ================  ========
Macro                  Count  Power for IR      Total
=====================  =====  ================  ========
``fakeram_256x64``     32     6 mW each         192 mW
``fakeram7_256x32``    1      4 mW              4 mW
=====================  =====  ================  ========

The static IR drop limit of 2.5% per rail applies from the M9 supply pins down. It is shared as 2.0% in the top
grid and 0.5% in each partition. The measured drops are given below. The top's figure uses the partition's power
from its Liberty view and is an estimate.

==================  =====  =================  ======================================
Level               Limit  Worst static drop  Source
==================  =====  =================  ======================================
``repack``          2.0%   1.17% (8.2 mV)     run 11, sign-off ir at commit 731c622
``lane_partition``  0.5%   0.41% (2.9 mV)     run 09, sign-off ir at commit a754265
==================  =====  =================  ======================================

9 Scan and test mode
====================

Every flop is a scan flop without asynchronous reset. The block has two modes.

=========  ===========  =============  ============================================================
Mode       ``scan_en``  ``test_mode``  Notes
=========  ===========  =============  ============================================================
``func``   0            0              resets through their synchronizers
``shift``  1            1              both clocks at 100 MHz, resets straight from the pins
=========  ===========  =============  ============================================================

``scan_en`` selects the scan inputs and opens every clock gate. ``test_mode`` bypasses both reset
synchronizers, so that the scan controller drives ``rst_n`` and ``ring_rst_n`` in step with the shift clock.
Both must be held at 0 in function mode, where the constraints take them as constants.

The 143 chains are listed below. A chain holds at most 300 flops, never mixes clocks and never ends on the first
stage of a synchronizer.

=====================  ==================================================  ============  ====================
Chains                 Ports                                               Clock         Flops per chain
=====================  ==================================================  ============  ====================
partition p (16 each)  ``scan_in[16p+15:16p]``, ``scan_out[16p+15:16p]``   ``clk``       up to 241
spine (78)             ``scan_in[141:64]``, ``scan_out[141:64]``           ``clk``       up to 300
ring (1)               ``scan_in[142]``, ``scan_out[142]``                 ``ring_clk``  ring domain
=====================  ==================================================  ============  ====================

The scan flop drives only its inverted output, so every chain inverts at each stage, and a pattern must be loaded
with that inversion. The spine count of 78 chains follows the 23,040 spine flops of the current RTL at 300 flops
each. The shift simulation through every chain passed on the layout of run 11 (129 chains of the earlier RTL,
32,836 flops, ``make scan-shift LEVEL=repack``) and has not yet run on a layout of the current RTL.

10 Control ring
===============

The block is one node of a 16-bit register ring on ``ring_clk``. The node forwards every flit that is not for it
with one cycle of latency. The ring controller must follow these rules:

* send one command at a time and nothing more until its reply has returned, which takes at most 16 ``ring_clk``
  cycles after the command's last flit while ``rst_n`` is high
* send nothing for other nodes in the two ``ring_clk`` cycles after a ring reset
* change ``PAGE_BASE`` only while no page is in use
* reserve the 256 KiB L1 region from ``PAGE_BASE`` for the block

The frames and registers are given in the Repacking Crossbar Interface Specification, section 7.

11 Not signed off
=================

The block is not signed off. The partition's sign-off layout (run 17, the ECO variant of run 16) ended SIGNOFF
OPEN with mutants alone open, and so did the late change's layout (run 21). No top of the current RTL is routed in
detail: its placement, tree step and global routing (run 20) miss the figures below, and the last routed top
(runs 11 and 12) is of the earlier RTL. The hand-off views of the top are therefore still those of run 12. The
misses are listed below with their figures.

====================================  ==========  ==================================================  ==============
Item                                  Limit       Figure                                              Source
====================================  ==========  ==================================================  ==============
top setup at placement, SS            about       -156.9 ps, the A2 fill loop and ``lane_valid``      run 20
                                      -45 ps
top setup after the tree step, SS     0 ps        -109.9 ps, placement estimate                       run 20
top setup at global routing, SS       about       -103.0 ps after 150 iterations of setup repair;     run 20
                                      -20 ps      its hold repair ended in GRT-0232
partition clock pins, SS              245 ps      309 to 328 ps, placement estimate                   run 20
top hold buffers                      \-          17,012 at the tree step (FF against SS balance)     run 20
top setup, SS, routed                 0 ps        -302.8 ps on 1,662 endpoints (earlier RTL)          run 12
top registers against the RTL         all equal   6,251 of 16,981 differ (earlier RTL; synthesis now  run 11
                                                  keeps the names)
partition mutants                     26 of 30    23 of 30, six survivors proved unreachable          run 17
====================================  ==========  ==================================================  ==============

The top's insertion delay (576.5 ps against 595 ps) and skew (94.7 ps against 100 ps) pass on run 20's
placement estimate, which is not a sign-off figure.

The partition's port budgets of section 7 count what the routed top of run 12 leaves the partition, and are
therefore as far from final as the top's own timing.
