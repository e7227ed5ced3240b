==========================================
Run 06: partition clock tree settings
==========================================

1 Runs
======

The first clock tree of ``lane_partition`` (stock ORFS settings, LVT buffers, SRAM clock pins on a macro tree)
failed in three ways. The SRAMs were clocked 61 ps after the write queue registers that drive them, so hold
repair at their data pins ran out of buffers (RSZ-0060, 6,588 buffers). ``scan_en`` had been held constant up to
then, so its 3,900-pin net was unbuffered, and once it was left free in the flow its setup read -16.9 ns. And
the flops behind the clock gates sat about 100 ps behind the others, because below an ICGx1 the tree builder
needs two buffer levels for a 64-bit bank.

The fixes went into ``flow/pre_cts.tcl`` and ``flow/post_cts.tcl``: the SRAM clock pins are held out of the
tree builder and each gets a twin of the nearest gate-driving tree buffer, ``scan_en`` is buffered after the
tree and its setup is left to the shift mode, and the clock gates are resized before the tree is built. The
tree settings were then compared on a copy of the placed partition, each with the tree built, the SRAMs joined
and the SDC read again, before timing repair. Insertion, skew and slew are the clock tree check's figures at
typical (``make check-tree``), which count from the clock pin.

=====  ==========  ======================  ===============  ===========  =========  ========  ===========
Case   Clock gate  Clusters                Setup WNS (ps)   Insertion    Skew       Slew      Flops (SS)
=====  ==========  ======================  ===============  ===========  =========  ========  ===========
c      ICGx1 R     stock                   -135             \-           \-         \-        \-
a      ICGx1 R     30 within 100 um        -134             \-           \-         \-        \-
b      ICGx1 R     40 within 150 um (1)    -120             \-           \-         \-        \-
e      ICGx3 L     40 within 150 um (1)    -112             \-           \-         \-        \-
d      ICGx5 L     40 within 150 um (1)    -84              \- (2)       \- (2)     \- (2)    280 to 385
k      ICGx5 L     40 within 80 um (1)     -84              291          114        74        280 to 385
j      ICGx5 L     30 within 60 um (1)     -82              298          114        131       271 to 395
i      ICGx5 L     20 within 50 um (1)     -93              301          99         74        280 to 397
l      ICGx5 L     20 within 30 um (1)     -102             306          114        74        286 to 405
=====  ==========  ======================  ===============  ===========  =========  ========  ===========

(1) with BUFx16f added to the buffer list and buffers at most 100 um apart.

(2) not measured on the copy. In the flow (stitched after the tree, repaired) these settings gave 300 ps, 117 ps
and 190.5 ps at the clock tree stage.

Setup is the worst slack before repair, at the ``spill_valid`` path into the input bank's clock gate, with that
port's budget still at 600 ps. The flops column is the clock arrival at the scan flops at SS, from the first
buffer's input. The tree builder's ``-delay_buffer_derate`` at 0 and 0.5 changed nothing (the same tree as d),
and ``-balance_levels`` gave 187 ps of skew. Case i with buffers at most 60 um apart gave the same tree as i.

2 Diagnosis
===========

The clock gate size decides most of it. With ICGx5 the gated banks need one buffer level less and setup gains
about 50 ps. Large clusters save a little insertion but leave long leaf nets, whose slew reached 190 ps on the
input bank in the first routed attempt. Case i is the only one within the skew limit and has the lowest slew,
so both levels take it. The remaining slew (74 ps against 60) is on the leaf net of the ungated control flops
(``spill_valid_q``, ``read_slot_q``, ``rst_q``), which are few and spread over 64 x 46 um. The skew includes the
SRAM clock pins, which are clocked about 80 ps ahead of the flops on purpose.

``spill_valid`` enables the clock gate of the 1,112-flop input bank, and the gate is clocked ahead of those
flops by the tree below it. The port's budget was cut from 600 to 450 ps (flow/sdc/lane_partition.sdc). It
still missed by 57 ps after repair at the clock tree and by 38 ps after global routing in the attempt with
40-sink clusters.
