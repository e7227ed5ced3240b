# Lowville-RPX thread payload repacking crossbar

The repacking crossbar sits beside the register file of one SM. The SM spills the live registers of diverged
threads into it as whole-thread records tagged with a 6-bit coherence key, and takes back full warps of threads
that share a bucket. The block is built in ASAP7 at 1.1 GHz as a top level `repack` that holds a spine and four
placements of one hardened partition `lane_partition`, with 33 SRAMs in all (32 record SRAMs of 256x64 and one
256x32 link SRAM).

![Routed lane_partition](doc/images/lane_partition_final.png)

The picture shows the routed partition, the sign-off layout of run 17 (`make picture LEVEL=lane_partition
PICTURE_STAGE=6_final`): the eight record SRAMs in two columns on the east edge, and the crossbar logic along the
west edge that faces the spine, where all 1,425 signal pins sit.

![Top level after global routing](doc/images/repack_grt.png)

The top after global routing (run 25, third tree step, commit 40ce7a0; `make picture LEVEL=repack
PICTURE_STAGE=5_1_grt PICTURE_PIXELS=1600` on its database): the four partitions (the west pair mirrored), the 140 um
spine between them with the link SRAM at its north end, and the pin groups on the south and north edges and in the
channels, the west partitions' scan ports now in the west channel. The allocator's region is the dense block
across the channel between the partition pairs, 14 um clear of the partitions' pins on each side, and the spill
and refill logic fans out from the south pins into the lower half of the spine.

![Run 27a routed](doc/images/repack_route_27a.png)

Run 27a after detailed routing (runs/27, section 7; routed under the bound of 17 at commit db9ecbe, 3,462 DRC
markers left in the steering, in the west half of the spine at x 140 to 180 um, y 180 to 220 um, level with the channel between the partition pairs; `make picture LEVEL=repack
PICTURE_STAGE=5_route PICTURE_DATABASE=<p27a>/results/asap7/repack/base/5_route.odb
PICTURE_FILE=doc/images/repack_route_27a.png PICTURE_PIXELS=1600`). M7 (pink) carries the spine's vertical
wires over the allocator's region; this layout misses setup and slew and is not a sign-off layout.

![Routed top level](doc/images/repack_final.png)

The routed top after the ECO stage (run 12, of the earlier RTL; `make picture LEVEL=repack PICTURE_STAGE=6_final
PICTURE_PIXELS=1600`). M7 (pink) carries most of the spine's vertical wires, and the strip at the south edge holds
the spill and refill pins' fan-out. No top of the current RTL is routed in detail yet.

## Status

The design is not signed off. The partition has a balanced clock tree that meets its insertion, skew and clock pin
slew targets (run 16: 306.9 ps and 73.7 ps at SS with the SRAM clock pins, 43.4 ps of slew at typical), and its
last violations after extraction are repaired on the routed database (`make partition-eco`, run 17). Its mutant
score stays below the bar because six of the seven survivors sit in a write queue entry that the port rules
never fill, which `make formal` proves. The late change is a scripted ECO on that routed partition whose layout
equals the patched RTL, keeps the frozen partition's ports, pins, outline and clock tree, and meets timing and
slew (run 21); its sign-off stays open on the same mutants.

The top's allocator was split so that A2 holds only its fill loop (doc/plan.rst section 2.1, reviewed in
doc/design_review.rst section 2), and its victim pick is registered ahead of the eviction (commit 8a425a1). Run 25
kept the allocator's region 14 um from the partitions' spine edges, where runs 22 and 24 had packed the steering
against the west partitions' pins, and put the west partitions' scan ports in the west channel. That top placed
at -76.7 ps against the -45 ps target (TNS -3.0 ns), and its third tree step met insertion (571.3 ps) and skew
(90.0 ps) on the placement estimate, with hold at +9.1 ps at FF. Its full detailed route (run 25, section 8) fell
from 128,271 violations after the first pass to 7,538 after the seventh, at a quarter and then a fifth a pass, and
was stopped after 3 h 27 min without a routed database: 96% of the markers lay in the 20 um tiles over the
allocator's region, which was 72% full, on the steering, the rank logic and the loop's own cells. Run 26 therefore widened and raised
the region (7 um from the partitions' edges, 150 um high, 55% full, in flow/repack/config.mk): its densest 10 um bin
holds 2,747 cell pins against 3,575, and a global route of the placement has 32 overflowing gcells after five
rip-up iterations against 75. It places at -127.0 ps (TNS -9.5 ns), led by the victim pick's gates that the
placement does not size for timing, and after its tree step setup is at -18.7 ps (run 25: -108.1 ps), insertion
571.5 ps and skew 90.1 ps on the placement estimate; the step's hold repair stopped at -38.8 ps at FF (run 25:
+9.1 ps), on a path whose launch clock passes a chain of BUFx2 balance cells and whose capture clock passes the
tree's wire-bound buffers, so the two drift apart at FF. Its global route had no overflow after 9 rip-up
iterations (run 25: 16) and ended at -51.6 ps setup after the stage's repairs. Its detailed route fell from
100,854 markers after the first pass to 1,423 after the sixth (run 25: 9,272) and to 287 after the sixteenth,
and then stalled in one box of 6 by 6.5 um on the steering's lane selects (AO32x1, AO33x2, OR4x1, OR5x1 side by
side), where 249 of the 287 markers after the sixteenth pass lay; it came back to 330 after the twenty-first pass and was stopped after
4 h 17 min without a routed database
(runs/26, sections 8 and 9). Run 27 kept the steering and rank cells of five or more signal pins one site apart
at placement (-123.7 ps); its tree step met insertion (571.7 ps) and skew (90.3 ps) on the placement estimate
with setup at -16.4 ps and hold at -13.9 ps, and its global route had no overflow after 9 rip-up iterations and
ended at -46.3 ps setup after the stage's repairs. Its detailed route, bounded at 20 passes, had more markers
than 26b's at every pass from the fifth (524 after the sixteenth), in the same spot: there the repairs' ten
BUFx16f buffers of the lane select nets, which all share one centroid, and the lane selects they drive sit within
4 by 8 um, and the markers reach M4 and M5 (runs/27, section 6). Under a bound of 17 (commit db9ecbe), which the
router reads as passes 0 to 17, it routed to the end in 4 h 53 min with the same counts and 3,462 markers after
pass 17, all in one 40 by 40 um spot of the steering. The flow's final report on that layout gives -309.5 ps
setup at SS, -60.0 ps hold and 10,535 pins over the slew limit, led by the lane select nets, whose routed wires
through the spot are longer than the global route estimated; its extracted tree has 651.6 ps insertion and
169.5 ps skew (runs/27, sections 7 and 8). That is not a layout for the ECO stage's last few violations, so the
ECO stage has not run on it; the route's bound is now 16 (passes 0 to 16). No top of the current RTL is routed
clean; the routed layouts of runs 11 and 12 are of an earlier RTL.

The table compares the specification's targets with what has been measured. Each figure names the run (runs/) or
commit that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Spill throughput, 8-register warps | 8 cycles per warp | 8 | bench FIGURE lines, commit 8345890 |
| Refill throughput, 8-register warps | 8 cycles per warp | 8 | bench FIGURE lines, commit 8345890 |
| Refill latency, grant to first beat | 7 cycles | 6 | bench FIGURE lines, commit 8345890 |
| Top testbench runs | all pass | 16 of 16 items | signoff bench, commit 8345890 (landing checks) |
| Partition testbench runs | all pass | 9 of 9 | `tb/lane_partition_tb.sv`, commit e0cb5d7 |
| Line and branch coverage | 90% | top 98.6% and 97.5%; partition 90.9% and 95% | `make coverage`, commit 8345890, and signoff coverage, commit e0cb5d7 |
| Mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | top 29 of 30 and 18 of 20 (commit 48885c8; survivor 13 over all modules, the partition's, and 96 and 98 in control logic, both proved unobservable by `make formal`); partition 23 of 30 (miss) and 18 of 20, six survivors proved unreachable | signoff mutants, `make formal` |
| Partition sign-off | SIGNOFF PASS | OPEN: 28 checks pass; mutants open, six of seven survivors proved unreachable | run 17 (the ECO variant of run 16), sign-off at commit 04625c8 |
| Partition setup and hold at sign-off (SS / FF) | WNS >= 0 | setup +8.8 ps, hold +5.3 ps (run 16 before the ECO: setup -1.1 ps on one input bit) | run 17, signoff slack and electrical |
| Partition slew at sign-off | 320 ps | none over (run 16 before the ECO: one pin at 324.3 ps) | run 17, signoff slack and electrical |
| Partition insertion delay | 350 ps | 306.9 ps SS, 226.0 ps typical (extracted) | `make check-tree`, run 16 |
| Clock skew, partition, SRAM pins included | 100 ps | 73.7 ps SS, 50.8 ps typical | `make check-tree`, run 16 |
| Clock pin slew (typical) | 60 ps | partition 43.4 ps; top 218.9 ps (run 11, miss) | `make check-tree`, runs 16 and 11 |
| Port register skew, partition | 5% of the period (45.5 ps) | pass | signoff clocks, runs 15 and 16 |
| Partition DRC, routing, LVS, equivalence, gate simulation, IR drop | pass | pass | signoff, run 16 |
| Partition power (workload) | | 94.5 mW (partition bench workload) | signoff power, run 15 |
| Partition utilization | 50% | 49.6% routed, fill left out | `make check-floorplan`, run 09 |
| Partition outline | 21,817 um2 | 21,816 um2 (120.96 x 180.36 um) | signoff goals, run 15 |
| Partition cells | about 24,000 | 27,736 synthesized | signoff size, run 15 |
| Scan chains | at most 300 flops | partition 16 x 241; top 73 chains (72 of the spine and the ring's), the longest 298 flops | runs 16 and 23 |
| Top clock at placement (SS, 5% OCV, 30 ps) | WNS >= about -45 ps | -123.7 ps, TNS -9.7 ns (miss; the victim pick through unsized gates) with the allocator's region 7 um from the partitions' pins and 150 um high and its five-pin steering and rank cells one site apart (run 27a, commit ea5d1fd); -127.0 ps without the padding (run 26b); -76.7 ps with the 72% full region of run 25, whose detailed route stalled; -156.9 ps before the allocator rework (run 20) | runs 27, 26, 25 and 20 |
| Top insertion delay, `clk` to any register | 595 ps | 651.6 ps at SS on run 27a's routed layout with its extraction (miss; routed under the bound of 17, commit db9ecbe); 571.7 ps after its tree step on the placement estimate; 699.4 ps extracted in run 11 (earlier RTL) | `make check-tree TREE_STAGE=6_final`, runs 27 and 11 |
| Top clock pin to each partition | 245 ps | 183.0 to 263.9 ps at SS on run 27a's routed layout with its extraction (miss); 298.4 to 307.4 ps in run 25 on the placement estimate | `make check-tree TREE_STAGE=6_final`, runs 27 and 25 |
| Clock skew, top, all registers | 100 ps | 169.5 ps at SS on run 27a's routed layout with its extraction (miss; partitions' registers included); 90.3 ps after its tree step on the placement estimate; 245.8 ps extracted in run 11 (earlier RTL) | `make check-tree TREE_STAGE=6_final`, runs 27 and 11 |
| Top sign-off | SIGNOFF PASS | not run on a top of the current RTL: run 27a's routed layout (-309.5 ps, 10,535 slew pins and 3,462 DRC markers in the flow's final report) was not judged; run 11 (earlier RTL) FAIL with 21 checks passing | runs 27 and 11, sign-off of run 11 at commit 731c622 |
| Top static IR drop | 2.0% | 1.17% on VDD and VSS (earlier RTL) | run 11, signoff ir |
| SLVT share | at most 28% | partition 0%, top 21.2% after the tree step | runs 16 and 26 |
| Spine cells | 220,000 (twice the corrected estimate of 110,000) | 116,536 placed (run 23); run 20: 117,594 placed, 143,626 after the tree step (17,012 hold buffers, 4,406 with the delay cells) | runs 23 and 20 |
| Top outline | 154,723 um2 | 154,722.8 um2 (384.08 x 402.84 um) | floorplan, runs 11 and 14 |
| Late change, partition bench | new data for reads at d >= -1 | 10 of 10 runs pass on the patched RTL; 9 of 10 fail on the frozen RTL as they must | `make eco-bench`, commit 6bdd035 |
| Late change, read pipeline model | exact refill | frozen model fails its exact-refill check, forward version passes (7.3 M states) | `make model`, commit 6bdd035 |
| Late change, partition sign-off | SIGNOFF PASS | OPEN: 28 checks pass (frozen, rtl, equiv, LVS, DRC, slack, electrical, bench with late_forward among them); only mutants open, the frozen partition's survivors | run 21 (late_fix), sign-off of the layout of commit f229bec |

Open items are listed in `signoff/pending`. The top's open work is a placement whose steering routes: runs 26b and 27a
stall on one spot of the steering, where the lane select nets' repair buffers and the lane selects crowd, and
27a's routed layout misses setup by 309.5 ps on the select nets that detour through it (runs/26, section 9, and
runs/27, sections 6 to 8); a fanout bound on the steering's select nets or select registers duplicated per group of
lanes are the untried fixes. Then the tree on the extracted layout (651.6 ps insertion against 595 ps, 169.5 ps
skew against 100 ps in run 27a), setup at placement (-123.7 ps against -45 ps), the partitions' clock pin
arrival (up to 263.9 ps against 245 ps in 27a), and hold, which the routed ECO stage repairs with the HB delay
cells (runs/22 to runs/27). The landing
checks (`bash .ci/run`) run their groups side by side and took about 10 minutes on this machine (11 of 11 steps
passed on commit f5eb100, from a clean clone with an empty HOME).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file: `repack_pkg.sv`, `common/` (SRAM, clock gate and synchronizer wrappers), `partition/`, `spine/`, `repack.sv` |
| `sim/` | simulation models of the kit's clock gates and of the SRAMs (the SRAM models overwrite, as the memories do), the four-state testbench and the scan shift harness |
| `tb/` | the self-checking top-level and partition testbenches and the coverage script |
| `model/` | the Murphi protocol models, the Python reference model and the generator of the directed cases |
| `tests/cases/`, `tests/formal/` | directed cases written by `model/make_cases.py`, and the formal proofs (write queue, spill ingress first beat, allocator issue mask) |
| `eco/` | the late change as patches to the RTL and the partition bench, and their make targets |
| `flow/` | constraints by level and mode (`flow/sdc/`), the ORFS settings, floorplan, pin, power grid and scan scripts of each level, and the project's own checks |
| `designs/`, `signoff/` | the design descriptions and sign-off configurations of both levels, with the locked limits |
| `doc/` | the plan (specification), the interface specification, the design review and the integration notes |
| `runs/` | the table of flow runs and a record of each run that decided something |

## Build and test

The project needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`,
Verilator 5, Icarus 13, rumur (Debian package) for the protocol models, and the `signoff` command, which is the
project's sign-off tool.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks: sign-off groups lock, design, bench and mutants at both levels, the late change's bench (`make eco-bench` and its sign-off groups lock, design and bench), coverage, the four-state reset check, the write queue proof, the partition through placement with its checks, and the early sign-off of both levels |
| `make place`, `make final` | `lane_partition` through placement, or through clock tree, routing and GDS |
| `make repack-place`, `make repack-final` | the top level through placement, or to GDS, on the partition's views |
| `make partition-eco`, `make repack-eco` | slew, capacitance, setup and hold repair and a new route on a level's routed database (`flow/eco.tcl`, `flow/eco_route.tcl`), whose 6_final files are that level's sign-off layout |
| `make eco-rtl`, `make eco-bench` | the late change applied to a copy of the RTL and bench (`eco/`), and the patched partition bench on the patched RTL |
| `make partition-late` | the late change as an ECO on the partition's sign-off layout (`flow/late.mk`, `flow/late_eco.tcl`) |
| `make partition-late-check-floorplan`, `partition-late-check-tree`, `partition-late-scan-shift` | the floorplan, clock tree and scan shift checks below on the late change's database (`late_fix`) |
| `make handoff`, `make port-budgets` | the hand-off views of both levels with their manifest, and the per-partition port budgets (`flow/handoff.mk`, `flow/port_budgets.tcl`) |
| `make formal` | the proofs that the partition's second write queue entry stays empty under the port rules, and the two spine proofs below |
| `make signoff` | both levels to GDS from a clean checkout, with the late change, the sign-off command on each configuration, and every check below on both levels and on the late change's database |
| `make check-place`, `make check-floorplan LEVEL=...` | a level's constraints, supplies, floorplan, pins, macros, channels and scan chains |
| `make check-tree LEVEL=...` | a level's tree in one session a corner (`TREE_CORNER=slow` for one): insertion delay at SS, skew at SS and FF, clock pin slew at typical, SLVT share and SRAM leaf buffers |
| `make pin-density LEVEL=repack DENSITY_STAGE=3_place` | a report of cell pins per um2 in 10 um bins and in strips beside the partitions' spine edges, to judge a placement's routability |
| `make flat-sta CORNER=slow MODE=func` | timing of both levels flat in OpenSTA, each partition with its own SPEF, which fails on negative setup slack at `slow` or hold slack at `fast` |
| `make scan-shift LEVEL=...` | a shift simulation through every scan chain of a level's layout |
| `make xcheck`, `make coverage` | the four-state reset check in Icarus and the RTL line and branch coverage |
| `make model` | the Murphi models (outside CI, about two minutes) |
| `make cases` | regenerate the directed cases |
| `signoff run signoff/repack.toml` | the sign-off of the top (and `signoff/lane_partition.toml` for the partition) |

`make formal` also runs two proofs on the spine, each with a second task that must fail.
`tests/formal/first_load.sby` proves that the spill ingress never loads a first beat into the allocator's A1 stage
while A1 is busy, so the mutant that ties `hold` to 1 in the hold term `hold & in_valid & in_first` changes no
port. `tests/formal/issued.sby` proves that the allocator's `issued` mask is clear whenever its reload state
machine is idle, the only state that reads it, so the mutant that never sets the mask changes no port either.

Build outputs go to `build/`, which is not part of the repository.
