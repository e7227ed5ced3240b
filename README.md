# Lowville-RPX thread payload repacking crossbar

The repacking crossbar sits beside the register file of one SM. The SM spills the live registers of diverged
threads into it as whole-thread records tagged with a 6-bit coherence key, and takes back full warps of threads
that share a bucket. The block is built in ASAP7 at 1.1 GHz as a top level `repack` that holds a spine and four
placements of one hardened partition `lane_partition`, with 33 SRAMs in all (32 record SRAMs of 256x64 and one
256x32 link SRAM).

![Routed top level](doc/images/repack_route_29.png)

The routed top of run 29 (RTL of commit 5cb2d89, final report of commit 65aff1b), drawn by `make picture
LEVEL=repack PICTURE_STAGE=6_final PICTURE_DATABASE=build/repack/results/asap7/repack/base/6_final.odb
PICTURE_FILE=doc/images/repack_route_29.png PICTURE_PIXELS=1600`: the four partitions (the west pair mirrored), the
140 um spine between them with the link SRAM at its north end and M7 (pink) carrying most of its vertical wires,
and the pin groups on the south and north edges and in the channels. Pictures of the routed partition and of
earlier tops are in runs/13, runs/12 and runs/27, and run 29's global route in runs/29.

## Status

The design is not signed off.

The partition is closed except for its mutant score. The sign-off runs of its layout (run 17) and of the late
change's (run 21), at commit 8e92d23, end SIGNOFF OPEN with only the mutants open: six of the frozen partition's
seven survivors sit in a write queue entry that the port rules never fill, which `make formal` proves.

The top is open: no top of the current RTL is signed off. Run 29 is the routed top of the current RTL (runs/29).
Its detailed route has no marker and no antenna violation (14 passes, 3 h 26 min at eight threads). On its
extracted parasitics the final report reads -181.3 ps setup and -78.7 ps hold, and the routed clock tree misses
insertion (634.9 ps at SS against 595), skew (198.1 ps at SS, 159.8 ps at FF, against 100) and clock pin slew
(106.3 ps typical against 60): the partitions' delay chains are balanced on the placement estimate, where the tree
reads 562.0 ps of insertion and 116.0 ps of skew.

No top of the current RTL has an ECO layout. On run 29 the ECO stage's repairs of slew, hold and setup reach
-32.3 ps setup and -7.9 ps hold by their own estimate and change 7,760 nets, which the stage routes globally in one
bounded global route before its detailed route; that stage has not run through its detailed route on this layout
(runs/29, section 9). The sign-off run of the routed top before the ECO (`signoff run signoff/repack.toml -D
layout=base`) ends SIGNOFF FAIL with 22 checks passing, among them lvs, drc, routing (no fault), rtl (every register
equal to the RTL), equiv, gatesim, crossings and mutants; slack, electrical and clocks stay open, the IR drop is
3.85% against 2%, and frozen cannot run on the ECO's own starting point (runs/29, section 10).

The table compares the specification's targets with what has been measured. Each figure names the run (runs/) or
commit that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Spill throughput, 8-register warps | 8 cycles per warp | 8 | bench FIGURE lines, commit d67dbde |
| Refill throughput, 8-register warps | 8 cycles per warp | 8 | bench FIGURE lines, commit d67dbde |
| Refill latency, grant to first beat | 7 cycles | 6 | bench FIGURE lines, commit d67dbde |
| Top testbench runs | all pass | 16 of 16 items, 12 runs | signoff bench, commit f14f161 |
| Partition testbench runs | all pass | 9 of 9; late change 10 of 10 | signoff bench, commits 1adde1a and 318702c |
| Line and branch coverage | 90% | top 98.6% and 97.5%; partition 90.9% and 95%; late change 91.3% and 96.2% | `make coverage`, commit d67dbde, and signoff coverage, commits 1adde1a and 318702c |
| Mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | top 29 of 30 and 18 of 20 (survivor 13 over all modules, the partition's, and 96 and 98 in control logic, both proved unobservable by `make formal`); partition 23 of 30 (miss) and 18 of 20, six survivors proved unreachable; late change 25 of 30 (miss) | signoff mutants at commits f14f161 (top), d67dbde (partition) and 318702c (late change), `make formal` |
| Partition sign-off | SIGNOFF PASS | OPEN: 29 checks pass; mutants open | run 17 rebuilt, sign-off at commit 8e92d23 |
| Partition setup and hold at sign-off (SS / FF) | WNS >= 0 | setup +8.8 ps, hold +5.3 ps | run 17 rebuilt, signoff slack |
| Partition slew at sign-off | 320 ps | none over | run 17 rebuilt, signoff electrical |
| Partition insertion delay | 350 ps | 306.8 ps SS (extracted) | `make check-tree`, run 17 rebuilt |
| Clock skew, partition, SRAM pins included | 100 ps | 73.3 ps SS, 42.7 ps FF | `make check-tree`, run 17 rebuilt |
| Clock pin slew (typical) | 60 ps | partition 43.4 ps; top 106.3 ps on 47 pins (miss) | `make check-tree`, run 17 rebuilt and run 29 routed |
| Port register skew, partition | 5% of the period (45.5 ps) | 18.8 ps | signoff clocks, run 17 rebuilt |
| Partition DRC, routing, LVS, equivalence, gate simulation, IR drop | pass | pass | signoff, run 17 rebuilt |
| Partition power (workload) | | 94.5 mW (partition bench workload) | signoff power, run 17 rebuilt |
| Partition utilization | 50% | 50.2% | signoff figures, run 17 rebuilt |
| Partition outline | 21,817 um2 | 21,816 um2 (120.96 x 180.36 um) | signoff goals, run 17 rebuilt |
| Partition cells | about 24,000 | 27,736 synthesized | signoff size, run 17 rebuilt |
| Scan chains | at most 300 flops | partition 16 x 241; top 79 chains (78 of the spine and the ring's), 23,139 flops, the longest 296 | runs 16 and 29 |
| Top clock at placement (SS, 5% OCV, 30 ps) | WNS >= about -45 ps | -264.3 ps, TNS -19.1 ns (miss, run 29); -163.7 ps in probe 28b of the same RTL | runs 29 and 28b |
| Top setup and hold at global routing | | -120.9 ps setup (TNS -2.67 ns), -76.2 ps hold, 130 slew pins, no overflow | run 29 |
| Top setup and hold, routed, before the ECO (SS / FF) | WNS >= 0 | setup -181.3 ps on 840 endpoints, hold -78.2 ps on 937 (miss); 7,391 pins over the slew limit at SS | run 29, signoff slack and electrical with `-D layout=base` |
| Top insertion delay, `clk` to any register | 595 ps | 634.9 ps at SS on run 29's routed layout (miss); 562.0 ps after its tree step on the placement estimate | `make check-tree`, run 29 |
| Top clock pin to each partition | 245 ps | 263.0 to 298.1 ps at SS after run 29's tree step (miss); not measured on its routed layout | run 29 |
| Clock skew, top, all registers | 100 ps | 198.1 ps at SS and 159.8 ps at FF on run 29's routed layout (miss); 116.0 ps at SS after its tree step on the placement estimate | `make check-tree`, run 29 |
| Top sign-off | SIGNOFF PASS | FAIL on run 29's routed top before the ECO: 22 checks pass; rtl and routing fail only on pending rows that no longer apply, levels on a stale partition report, ir on the drop; slack, clocks, electrical open; frozen cannot run there | run 29, sign-off with `-D layout=base` (runs/29, section 10) |
| Top static IR drop | 2.0% | 3.85% on VDD, 3.91% on VSS, in u_part0 (miss, not traced); 1.17% on run 11 (earlier RTL) | run 29, signoff ir |
| SLVT share | at most 28% | partition 0%, top 23.6% routed | runs 17 and 29 |
| Spine cells | 220,000 (twice the corrected estimate of 110,000) | 120,417 placed | run 29 |
| Top outline | 154,723 um2 | 154,722.8 um2 (384.08 x 402.84 um) | floorplan, runs 11 and 14 |
| Late change, partition bench | new data for reads at d >= -1 | 10 of 10 runs pass on the patched RTL; 9 of 10 fail on the frozen RTL as they must | `make eco-bench`, commit 6bdd035 |
| Late change, read pipeline model | exact refill | frozen model fails its exact-refill check, forward version passes (7.3 M states) | `make model`, commit 6bdd035 |
| Late change, partition sign-off | SIGNOFF PASS | OPEN: 29 checks pass (frozen, rtl, equiv, LVS, DRC, slack +7.1 ps and +8.8 ps hold, electrical, bench of the frozen runs and late_forward among them); only mutants open | run 21 rebuilt, sign-off at commit 8e92d23 |

Open items are listed in `signoff/pending`. The top's open work is, in order: a new tree step whose partition
delays match the extracted tree (top_clock_tree), the ECO stage through its detailed route on a layout of this
size (top_full_pass), and then the sign-off runs of both top configurations on the ECO layout, with the IR
drop traced; setup at placement and hold follow. The landing checks (`bash .ci/run`) run their groups side by side
and took about 13 minutes on this machine (13 of 13 steps passed on commit e1bb866, from a clean clone with an
empty HOME).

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
| `make repack-place`, `make repack-final` | the top level through placement, or to GDS, on the partition's views; the final report first ties the supply pins of the clock tree's buffers, which the tree step marks dont_touch (`flow/repack/pre_final_report.tcl`) |
| `make partition-eco`, `make repack-eco` | slew, capacitance, setup and hold repair and a new route on a level's routed database (`flow/eco.tcl`, `flow/eco_route.tcl`), whose 6_final files are that level's sign-off layout |
| `make eco-rtl`, `make eco-bench` | the late change applied to a copy of the RTL and bench (`eco/`), and the patched partition bench on the patched RTL |
| `make partition-late` | the late change as an ECO on the partition's sign-off layout (`flow/late.mk`, `flow/late_eco.tcl`) |
| `make partition-late-check-floorplan`, `partition-late-check-tree`, `partition-late-scan-shift` | the floorplan, clock tree and scan shift checks below on the late change's database (`late_fix`) |
| `make handoff`, `make port-budgets` | the hand-off views of both levels with their manifest, and the per-partition port budgets (`flow/handoff.mk`, `flow/port_budgets.tcl`) |
| `make formal` | the proofs that the partition's second write queue entry stays empty under the port rules, and the two spine proofs below |
| `make signoff` | both levels to GDS from a clean checkout, with the late change, the sign-off command on each configuration (the top with the late change on a GDS that holds the late partition, `make repack-late-gds`), and every check below on both levels and on the late change's database |
| `make check-place`, `make check-floorplan LEVEL=...` | a level's constraints, supplies, floorplan, pins, macros, channels and scan chains |
| `make check-tree LEVEL=...` | a level's tree in one session a corner (`TREE_CORNER=slow` for one): insertion delay at SS, skew at SS and FF, clock pin slew at typical, SLVT share and SRAM leaf buffers |
| `make pin-density LEVEL=repack DENSITY_STAGE=3_place` | a report of cell pins per um2 in 10 um bins and in strips beside the partitions' spine edges, to judge a placement's routability |
| `make flat-sta CORNER=slow MODE=func` | timing of both levels flat in OpenSTA, each partition with its own SPEF and the record SRAMs derated by 10%, which fails on negative setup slack at `slow` or hold slack at `slow` or `fast` |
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

The top bench's `pages` run starts with a release race (`release_race` in `tb/repack_tb.sv`). With refills held and
the first page written after reset kept in L1, it holds the reads of one reload and the L1 requests of an eviction,
so that a second eviction waits, and then lets the reads return one cycle later in each of 16 steps relative to the
requests. Its L1 model fails any page written while it still holds a slot whose reads have not all returned
(Repacking Crossbar Interface Specification, section 9.2). It shows a page handed out twice only from a power-up
value of the free list's head register that names a page in use, such as the zero of the RTL runs, and not from
most random or all-ones values, with which the gate-level runs start. The run then resets the block, because its
checks of `PAGE_LIMIT` fail a page numbered at or above the limit, which is stricter than the specification's bound
on the number of pages in use but holds for this design, which hands out never-used pages in order after a reset.

Build outputs go to `build/`, which is not part of the repository. The top's detailed route (`make repack-route`)
at eight threads takes about 40 to 50 minutes a pass in its first three passes, and its resident set reaches 47.4 GB
(run 29): on a machine of 48 GB, give it swap and run nothing beside it.
