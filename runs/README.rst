=========
Flow runs
=========

Each row is one flow run that decided something. Timing is at SS (setup) and FF (hold) with 5% derates and the
specification's uncertainty; before the clock tree the clocks are ideal. Area is the standard cell area of the
level's own cells. A dash means the stage was not reached.

===  ==============  =====================  ========  ==========  =========  ========  =====  ==========
Run  Level           Stage reached          WNS (ps)  TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)
===  ==============  =====================  ========  ==========  =========  ========  =====  ==========
01   lane_partition  detailed placement     +18.8     0           -12.3      \-        \-     3,905
02   both            synthesis (counts)     \-        \-          \-         \-        \-     \-
03   repack          detailed placement     -675      -5,252,000  +1.0       \-        \-     19,512
04   lane_partition  detailed placement     +16.4     0           -12.3      \-        \-     3,881
05   repack          detailed placement     -486      -562,735    +2.3       \-        \-     15,000
06   lane_partition  clock tree (settings)  -93 (1)   \-          \-         \-        \-     \-
07   lane_partition  GDS, sign-off          -12.3     \-          -1.9       0         6      4,467
08   repack          clock tree (stopped)   -184      -75,209     -207       \-        \-     \-
09   lane_partition  GDS, sign-off          -9.8      -22         -3.3       0         0      4,462
10   repack          global route (stop)    -194      -114,046    -191       26,208    \-     17,705 (2)
11   repack          GDS (3)                -297      -169,545    -25.9      0         1      19,772 (4)
12   repack          ECO, GDS (5)           -303      -162,549    -6.5       \-        0      19,861 (4)
13   lane_partition  GDS                    -65.9     -347        \-         0         0      \-
14   repack          clock tree (stop) (6)  -502      -173,748    -3.0       \-        \-     16,891 (7)
15   lane_partition  GDS, sign-off          -1.7 (8)  \-          +2.3       0         0      4,593
16   lane_partition  GDS, sign-off          -1.1 (8)  \-          \-         0         0      \-
17   lane_partition  ECO, GDS, sign-off     +8.8      0           +5.3       \-        0      4,605
18   lane_partition  late change ECO (9)    -575      -115,508    \-         \-        0      \-
19   repack          detailed placement     -394      -91,187     -3.3       \-        \-     \-
20   repack          global route (10)      -157      -28,523     -3.6       0         \-     17,605 (7)
21   lane_partition  late change ECO (11)   +7.1      0           \-         \-        0      \-
22   repack          detailed route (12)    -310      -20,219     -47.6      0         4,397  \-
23   repack          clock tree (13)        -111.5    -9,670      \-         \-        \-     17,586 (7)
24   repack          global route (14)      -261      -22,592     -143.8     0         \-     17,586 (7)
25   repack          detailed route (15)    -87.4     -2,829      -87.1      0         7,538  17,180 (7)
26   repack          detailed route (16)    -51.8     -4,045      -87.8      0         330    17,508 (7)
27   repack          final report (17)      -309.5    -44,098     -60.0      0         3,462  17,508 (7)
28   repack          global route (18)      -50.1     -6,430      -26.1      0         \-     17,771 (7)
28b  repack          detailed placement     -163.7    -26,128     -1.3       \-        \-     18,215 (19)
29   repack          final report (20)      -181.3    -26,627     -78.7      0         0      18,218 (7)
===  ==============  =====================  ========  ==========  =========  ========  =====  ==========

(1) before repair, with the tree settings that both levels took (run 06).

(2) standard cells at the tree step's report, before the repair after the tree; overflow after five congestion
passes.

(3) timing of the flow's final report with the extracted SPEF; the whole sign-off run of this layout is in
run 11's record, section 12.

(4) standard cells of the final layout, hold buffers included.

(5) the ECO stage on run 11's routed top (``make repack-eco``): timing of the flow's final report with the
extracted SPEF; the ECO reroutes in run 11's global routing guides, so it has no overflow figure of its own.

Run 04 repeats run 01 with ``scan_en`` held low by case analysis in function mode (commit b4bf83d);
its records are in run 01's file, since nothing else changed.

(6) the split allocator pipeline; WNS, TNS and hold at detailed placement; the tree step was stopped in its hold
repair (runs/14, section 4).

(7) standard cell area of the spine at detailed placement.

(8) the sign-off run's setup on one input bit; the flow's final report gave +4.6 ps (run 15) and +8.7 ps (run 16).

(9) the late change on run 17 (make partition-late), timing of the flow's final report; its second repair round
with extracted parasitics (variant late_fix) is described in runs/18.

(10) WNS, TNS and hold at detailed placement (global placement stopped at 20% overflow); the tree step and
global routing are described in runs/20.

(11) the late change with its new cells placed by their neighbours and its forward mux remapped, timing of
late_fix's final report (step B of runs/21); step A gave -56.7 ps.

(12) run 20's top routed: WNS, TNS and hold of the global route's own report after the repairs, overflow of
the global route, DRC the count of detailed routing's seventh pass when it was stopped (runs/22).

(13) the allocator rework with 72 spine scan chains (commit 8345890): WNS and TNS at detailed placement; the tree step is described in
runs/23.

(14) 24c, the allocator rework with the steering and rank cells padded and the reordered tree step (commit
d3a9711): WNS, TNS and hold of the global route's own report after the repairs; the tree steps 24a to 24f and the
detailed route are described in runs/24.

(15) 25e, the allocator's region 14 um from the partitions' spine edges and the west partitions' scan ports in the
west channel (commits 846a8bc and a9f6584), third tree step (commit 40ce7a0): WNS, TNS and hold of the global
route's own report after its repairs, DRC the count of detailed routing's seventh pass when it was stopped;
placement, the three tree steps, the probe on the first and the detailed route are described in runs/25.

(16) 26b, the allocator's region 7 um from the partitions' spine edges and 150 um high (55% full), commit 7ecc47a:
WNS, TNS and hold of the global route's own report after its repairs, DRC the count of detailed routing's last
pass when it was stopped; placement (-127.0 ps, TNS -9,542 ps), the compared placements, their global-route probes,
the tree step, the global route and the detailed route are described in runs/26.

(17) 27a, 26b's floorplan with the steering and rank cells of five or more signal pins padded by one site (commit
ea5d1fd's padding, placed with an equal scratch copy): WNS, TNS and hold of the flow's final report with the
extracted parasitics after the detailed route under the bound of 17 (passes 0 to 17, commit db9ecbe), and DRC
its count after pass 17 (524 after passes 15 and 16); 10,535 pins over the slew limit. The global route's own
report had -144.3 ps, TNS -5,485 ps and hold -51.6 ps (its repair's last WNS -46.3 ps); placement (-123.7 ps,
TNS -9,700 ps, hold -1.7 ps), the tree step, both routes and the final report are described in runs/27.

(18) run 28, one copy of every lane's slot for each group of eight steering positions, the ring reset pin
synchronized into ``clk`` and 74 spine scan chains (commits 432ab02, f7e3e8a and 1adde1a), on 27a's floorplan and
settings, eight threads on a new machine: WNS, TNS and hold of the global route's own report after its repairs;
placement -204.1 ps (TNS -9,741 ps), tree step -29.7 ps setup and -13.2 ps hold. The detailed route was not
started, because the lane position nets' repair buffers crowd at the lane banks (runs/28, section 8). The
partition and its late change were built again on the same machine with the figures of runs 16, 17 and 21
(runs/28, section 2).

(19) placement probe 28b of the per-group lane place copies (the RTL of commit 382016c with the previous 74
scan chains, which placement does not read): WNS, TNS and hold at detailed placement, and the spine's standard
cell area (runs/28, section 9).

(20) run 29, the lane slot and place copies per group of eight steering positions and 78 spine scan chains (RTL
of commit 5cb2d89), on run 28's floorplan and settings, eight threads: WNS, TNS and hold of the global route's own
report on the extracted parasitics of the routed layout, DRC the router's count after its last pass (pass 14, none
left); placement -264.3 ps (TNS -19,063 ps), tree step -15.9 ps setup and +3.1 ps hold, global route -120.9 ps (TNS
-2,673 ps) and -76.2 ps hold; the ECO stage did not finish, and the sign-off run of the routed top before it ended
SIGNOFF FAIL (runs/29).
