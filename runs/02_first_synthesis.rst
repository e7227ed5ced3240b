====================================================
Run 02: first synthesis by unit and the bucket count
====================================================

1 Runs
======

Both levels were synthesized by ORFS at the slow corner (LVT and RVT, ``ABC_AREA = 1``, no adder map,
``SYNTH_HIERARCHICAL = 1``), the top with ``lane_partition`` as a black box. Cells were counted from each
``1_2_yosys.v`` by module with a short script, split into flops, other logic, and buffers, inverters and ties.
Three netlists were counted: the partition (commit of run 01), the top at ``NUM_BUCKETS = 32`` with the first
allocator, and the top at ``NUM_BUCKETS = 16`` with the allocator of commit 1f0ae59 (same behaviour, a third
smaller), synthesized from a copy of that commit with the package changed.

2 Counts
========

The table gives the cells of each unit. Buffers are counted apart because the sign-off size figure leaves them
out.

=====================  ===============  ===============  ===============
Unit                   32 buckets,      16 buckets,      buffers,
                       first allocator  1f0ae59          inverters, ties
                       logic + flops    logic + flops    (16 buckets)
=====================  ===============  ===============  ===============
allocator              64,864           44,538           12,443
spill_ingress          9,307            9,299            5,482
refill_egress          12,110           12,172           2,843
refill_scheduler       4,198            4,135            669
overflow_engine        7,155            5,100            1,518
ring_node, resets      967              887              255
spine total            98,603           76,132           23,261
lane_partition         23,317           23,317           4,419
=====================  ===============  ===============  ===============

With buffers the partition has 27,736 cells against its estimate of 24,000, and the spine 99,393 against 16,000.
The spine holds 16,769 flops, most of them the plan's own 1024-bit stages (ingress, delay, staging, drive, the
refill slice and three skid entries). The estimate of 16,000 cells left almost nothing for logic beside them,
which the plan's review had already shown (about 25,000 cells by its own count).

3 Bucket count
==============

The specification sets ``NUM_BUCKETS`` once, after the first synthesis, to the value from 16 to 48 that brings the
block nearest 112,000 cells. The block has about 238,600 cells at 32 buckets and about 210,300 at 16, so 16 is
chosen. It scales the allocator only.

4 Open
======

The spine exceeds the sign-off size limit of the top (1.5 times 32,000 logic cells) at 76,132. A first area pass
on the allocator (one-hot selects in place of 32:1 lookups, banked lists, a free mask) is included above. A second,
architectural pass on the rank and pass-pick logic follows. The miss stays listed in ``signoff/pending`` with
its figure until it is met.
