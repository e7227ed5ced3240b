=======================================
Repacking Crossbar Integration Notes
=======================================

1 Block
=======

``repack`` is a hard block of 384.08 x 402.84 um in ASAP7, placed beside the register file of one SM with its
south edge toward it. It contains a spine and four instances of the hardened partition ``lane_partition``. The
spill and refill ports, ``clk`` and ``rst_n`` are on the south edge, the overflow port to the L1 on the north
edge, the control ring on the west edge and the scan ports on the east edge. The ports and their behaviour are
specified in the Repacking Crossbar Interface Specification, and the floorplan in the Repacking Crossbar Design
Plan, section 6.

2 Views
=======

The build writes every file under ``build/``. The top-level targets are defined in ``flow/repack/repack.mk``, and
the flow of the top reaches placement. The views built so far are listed below.

===========================  ===========================================================  ==================
View                         File                                                         Target
===========================  ===========================================================  ==================
partition abstract           ``build/repack/views/lane_partition.lef``                    ``repack-views``
partition timing, SS and FF  ``build/repack/views/lane_partition_slow.lib``,              ``repack-views``
                             ``build/repack/views/lane_partition_fast.lib``
synthesized netlist          ``build/repack/results/asap7/repack/base/1_2_yosys.v``       ``repack-synth``
placed database              ``build/repack/results/asap7/repack/base/3_place.odb``       ``repack-place``
constraints                  ``flow/sdc/repack.sdc`` (``SIGNOFF_MODE`` func or shift)     source file
===========================  ===========================================================  ==================

The partition views are taken from the placed partition, one corner per file. The LEF, the Liberty views per corner,
the routed netlist, the SPEF and the GDS of ``repack`` are not built, because no target builds them yet. They follow
the routing of the top. Every timing figure through an SRAM rests on a typical-only model and is an estimate.

3 Port budgets
==============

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

Every input is driven by ``BUFx4_ASAP7_75t_R``. ``rst_n`` and ``ring_rst_n`` have no port budget. Each is bounded
to one ``clk`` period (909 ps) from the pin to its synchronizer and has no hold check.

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

Every path between the two clocks is a handshake with held data and ``sync_cell`` synchronizers, bounded to
909 ps. The clock uncertainty is 30 ps for setup and 8 ps for hold, with 5% on-chip variation.

5 Resets
========

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Each asserts asynchronously at its
pin and is synchronized in its own clock, so the outputs of the domain fall at the second edge after the pin falls
and the domain leaves reset at the second edge after the pin rises. ``rst_n`` must be held low for at least 16
``clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles. The SM's spill and refill framing and the
L1's overflow channel must be reset with ``rst_n``. The effect of each reset is given in the Repacking Crossbar
Interface Specification, section 8.

6 Scan
======

Every flop is a scan flop without asynchronous reset. The block has two modes.

=========  ===========  =============  ============================================================
Mode       ``scan_en``  ``test_mode``  Notes
=========  ===========  =============  ============================================================
``func``   0            0              resets through their synchronizers
``shift``  1            1              both clocks at 100 MHz, resets straight from the pins
=========  ===========  =============  ============================================================

The 129 chains are listed below. A chain holds at most 300 flops and never mixes clocks.

=====================  ==================================================  ============
Chains                 Ports                                               Clock
=====================  ==================================================  ============
partition p (16 each)  ``scan_in[16p+15:16p]``, ``scan_out[16p+15:16p]``   ``clk``
spine (64)             ``scan_in[127:64]``, ``scan_out[127:64]``           ``clk``
ring (1)               ``scan_in[128]``, ``scan_out[128]``                 ``ring_clk``
=====================  ==================================================  ============

The chains are not stitched yet, and ``scan_out`` is driven low until they are.

7 Power
=======

The block has one supply, ``VDD`` and ``VSS``. Its supply pins are the M9 straps of the top grid (1.6 um wide at a
21.6 um pitch, with M8 below at the same pitch). The block routes signals up to M7. Inside, the partitions take
their supply on M6 from the top's M7 straps. The SRAM power figures used for the IR analysis are listed below.

=====================  =====  ================  ========
Macro                  Count  Power for IR      Total
=====================  =====  ================  ========
``fakeram_256x64``     32     6 mW each         192 mW
``fakeram7_256x32``    1      4 mW              4 mW
=====================  =====  ================  ========

The static IR drop limit of 2.5% per rail applies from the M9 supply pins down. It is shared as 2.0% in the top
grid and 0.5% in each partition.

8 Control ring
==============

The block is one node of a 16-bit register ring on ``ring_clk``. The node forwards every flit that is not for it
with one cycle of latency. The ring controller must follow these rules:

* send one command at a time and nothing more until its reply has returned, which takes at most 16 ``ring_clk``
  cycles after the command's last flit while ``rst_n`` is high
* send nothing for other nodes in the two ``ring_clk`` cycles after a ring reset
* change ``PAGE_BASE`` only while no page is in use
* reserve the 256 KiB L1 region from ``PAGE_BASE`` for the block

The frames and registers are given in the Repacking Crossbar Interface Specification, section 7.
