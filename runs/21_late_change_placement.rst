=============================================
Run 21: late change, placed by its neighbours and remapped
=============================================

1 Runs
======

Run 21 is the late change on run 17 in two steps, each ``make partition-late`` at four threads in a scratch
folder with run 17's files read in place. Step A used flow/late_eco.tcl and flow/late.mk of commit e8c7917 and
the patch of run 18. Step B used the patch and flow/eco.tcl of commit f229bec; its late_fix round was run with
that eco.tcl before it was committed, and its GDS was merged in the build folder (``do-gds``). The ``late`` and
``late_fix`` results of step B were copied into the build folder and are the late layout that sign-off reads.

2 Causes and fixes
==================

Run 18's change missed by 575.4 ps after routing and by 196.4 ps after its second repair. late_eco.tcl had
repaired the change with run 17's extraction for the old nets and a first-place load for the new ones, and the
legalization after that repair moved the cells without a new estimate (the same database judged with placement
estimates gives -471.5 ps). The new cells had also been put at the mean of every pin on their nets, so the
forward selects (64 mux cells) and the held read address pulled them towards the middle of the partition; on the
worst path, position 7's compare and mux cells sat 30 to 70 um from the read buffer that they feed.

Step A: late_eco.tcl places each new cell at the mean of its neighbours without nets of more than 16 pins, moves
it to that mean five more times, legalizes, and repairs design, setup and hold twice on placement estimates with
a legalization after each round. The frozen SPEF is no longer an input.

The odd positions then still missed, because their read buffer, write queue and crossbar registers sit in the
6 um channel between the SRAM columns, where about 277 um2 is free, and the change needed about 240 um2 there
before repair (547 cells a position, about eight a data bit).

Step B: the patch picks the forward word (input register or queue head) first and then that word or the SRAM
word, which maps to 361 cells a position (four a data bit) with the same behaviour (``make eco-bench`` 10 of 10,
``make model`` passes). Its late_fix round stopped in eco.tcl's setup repair with RSZ-0074 on an unchanged net
of 18 pins whose global route could not be rebuilt; eco.tcl now ends the setup repair there and goes on.

3 Result
========

The table gives the flow's final reports (setup at SS, hold at FF).

==============================  ===========  ===========  ===========  ===========
Figure                          Run 18       Step A       Step B late  Step B fix
==============================  ===========  ===========  ===========  ===========
setup WNS                       -196.4 ps    -56.7 ps     -24.2 ps     +7.1 ps
setup TNS                       -9.4 ns      -0.44 ns     -0.07 ns     0
slew and capacitance pins       6 and 0      0 and 0      0 and 0      0 and 0
cells added                     4,424        4,442        2,950        2,950
unchanged cells moved           \-           about 412    0            0
==============================  ===========  ===========  ===========  ===========

Step B's late stage reads::

    late_eco: patched cells in late_change 2914, register pins reached 1032, reconnected 1032
    late_eco: timing legal2   setup   -23.5 ps  hold   10.0 ps  slew     0  cap    0
    late_eco: cells added 2950, resized 273, moved or resized 3223

and its late_fix round::

    eco start    setup   -24.2 ps  hold    8.9 ps  slew     0  cap    0
    eco setup    setup     7.2 ps  hold    8.9 ps  slew     0  cap    0
    eco: 13 instances new, resized or moved; 28 nets to route, 0 of them with wires destroyed

Both legalizations of step B fitted with padding, so no unchanged cell moved. Detailed routing ended with 0
violations in both steps.

4 Sign-off
==========

``signoff run signoff/lane_partition_eco.toml -j 8 --record`` on step B's layout (commit f229bec, with the
pending rows for its slack and electrical checks removed) ended::

    SIGNOFF OPEN lane_partition_eco (not signed off): 28 passed; open: mutants

Step A's layout had passed electrical and missed slack by 56.7 ps on 26 endpoints in the same check.

5 Open
======

The margin is small (+7.2 ps after the last repair). The bench's late_forward run does not cover a read where the
input register and the queue head both match, which the other runs do cover. A version with the forward select
taken from a register was written but cannot be placed by the ECO scripts, which copy no new register.
