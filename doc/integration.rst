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

The views for integration (section 3) come from the partition's sign-off layout (run 17, the ECO variant of run
16) and the top after its ECO stage. Run 29 is the routed top of the current RTL, but it has not been through its
ECO stage, so no views of the current top exist yet. The block is not signed off, and section 11 lists what it
misses.

2 Pins and layers
=================

The signal pins sit on the edge that faces their source. The table gives the pins that ``flow/repack/pins.tcl``
places, as measured on run 25's floorplan. The script and the die have not changed since, so run 29 has the same
pins. Coordinates are from the lower left corner of the die.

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
but no top of the current RTL has been through its ECO stage, so neither variant has been run on the current
RTL.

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
inside the partition. After run 29's tree step the clock pins of the partitions are reached at SS in 263.0 to
298.1 ps on the placement estimate, against the 245 ps; they have not been measured on its routed layout. On that
routed layout the insertion from the pin to any register is 634.9 ps at SS, over the 595 ps (section 11).
Insertion delay is judged at SS, skew at SS and FF, and clock pin slew at TT, each on the extracted layout
(``make check-tree``).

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

``make port-budgets`` reads the top after its ECO stage (``HANDOFF_TOP_RESULTS``) and has not run on a top of the
current RTL. The table is therefore the one that it wrote for the routed top of run 12, of an earlier RTL, with the
partition of run 09, and gives the worst of the four placements for each port group. "At clk pin" is the input
arrival or the output required time after the clock at the partition's ``clk`` pin, and "Outside" is the delay
outside the partition as the partition's SDC counts it. The margin is the budget less the outside delay, so a
negative margin means that the top takes more than the partition's budget leaves it. The spread is the range of the
outside delay over the bits of the group.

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
170.3 and 197.4 ps earlier than the budget allows. On run 29's routed top before its ECO stage, flat timing at SS
in function mode (``make flat-sta``, commit 8e01ce2) fails at -181.6 ps setup and -48.6 ps hold; its paths at these
pins have not been read. The scan
ports run between the block's scan ports and the partition through buffers only, so in function mode the 40%
budgets of both levels fall in one period. ``scan_en`` is held constant in function mode and has no budget.

Timed at SS with these budgets (``lane_partition_budgets.sdc``) in place of its own SDC, the partition of run 09
misses by 147.7 ps at ``refill_valid`` and by 111.2 ps on a path from a scan input. A partition that meets its own
budgets can therefore still miss in the top at these pins. The budgets are as far from final as the top's own
timing (section 11).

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
grid and 0.5% in each partition. The measured drops are given below. The top's figure counts each partition
with the 94.5 mW of its own bench workload, 439 mW in all, and is an estimate.

==================  =====  ========================  =================================================
Level               Limit  Worst static drop         Source
==================  =====  ========================  =================================================
``repack``          2.0%   3.85% on VDD, 3.91% on    run 29's routed top before its ECO stage,
                           VSS (miss)                sign-off ir with ``-D layout=base``
``lane_partition``  0.5%   0.41% (2.9 mV)            run 09, sign-off ir at commit a754265; on run 17
                                                     the sign-off ir check passes, and its figure is
                                                     not recorded here
==================  =====  ========================  =================================================

The top's worst drop lies in ``u_part0`` near (61.6, 120.6) um, and its cause has not been traced.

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
each, and run 29's tree step stitched them with the ring's chain into 79 chains of 23,139 flops, the longest of
296. The shift simulation through every chain (``make scan-shift LEVEL=repack``) has not run on a layout of the
current RTL.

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

The block is not signed off. The partition's sign-off layout (run 17, the ECO variant of run 16) and the late
change's (run 21) end SIGNOFF OPEN with only their mutant scores open. Run 29 is the routed top of the current RTL,
with no routing marker. It has not been through its ECO stage, which repairs setup, hold and slew, and the
sign-off run of its routed top ends SIGNOFF FAIL. The table lists what it misses; the README's Status and
``signoff/pending`` give the causes.

====================================  ==========  ==================================================  ==============
Item                                  Limit       Figure                                              Source
====================================  ==========  ==================================================  ==============
top setup, SS, routed                 0 ps        -181.3 ps on 840 of 51,250 endpoints; -105.9 ps     run 29, before
                                                  on five scan outputs                                its ECO stage
top hold, routed                      0 ps        -78.2 ps at FF on 937 endpoints, -48.6 ps at SS     run 29, before
                                                  on 35                                               its ECO stage
top slew, SS                          320 ps      7,391 pins over, worst 828.8 ps at the reset        run 29, before
                                                  synchronizers' bypass gates on ``test_mode``        its ECO stage
top insertion delay, SS               595 ps      634.9 ps (section 4)                                run 29, routed
top clock skew                        100 ps      198.1 ps at SS, 159.8 ps at FF                      run 29, routed
top clock pin slew, TT                60 ps       106.3 ps on 47 of 23,139 pins                       run 29, routed
top port register skew, SS            45.5 ps     92.1 ps on 12 of 3,407 port registers               run 29, routed
partition clock pins, SS              245 ps      263.0 to 298.1 ps, placement estimate (section 4)   run 29
top static IR drop                    2.0%        3.85% on VDD, 3.91% on VSS (section 8)              run 29, routed
top setup at placement, SS            about       -264.3 ps, TNS -19.1 ns                             run 29
                                      -45 ps
partition mutants                     26 of 30    23 of 30, six survivors proved unreachable; the     runs 17 and 21
                                                  late change 25 of 30
====================================  ==========  ==================================================  ==============

The ECO stage may not change the clock tree, so the insertion delay, skew and clock pin slew of the top need a new
tree step. The last hand-off views of the top (section 3) and the partition's port budgets (section 7) are of run
12, an earlier RTL; neither has been made from a top of the current RTL.
