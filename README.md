# Lowville-RPX thread payload repacking crossbar

The repacking crossbar sits beside the register file of one SM. The SM spills the live registers of diverged
threads into it as whole-thread records tagged with a 6-bit coherence key, and takes back full warps of threads
that share a bucket. The block is built in ASAP7 at 1.1 GHz as a top level `repack` that holds a spine and four
placements of one hardened partition `lane_partition`, with 33 SRAMs in all (32 record SRAMs of 256x64 and one
256x32 link SRAM).

![Top level after global routing](doc/images/repack_grt.png)

The top of run 29 after global routing (`make picture LEVEL=repack PICTURE_STAGE=5_1_grt PICTURE_PIXELS=1600`
on its database, RTL and flow of commit 5cb2d89): the four partitions (the west pair mirrored), the 140 um spine between them
with the link SRAM at its north end, the pin groups on the south and north edges and in the channels, and the
allocator's region across the channel between the partition pairs. Pictures of the routed partition and of the
earlier routed tops are in runs/13, runs/12 and runs/27.

## Status

The design is not signed off.

The partition is closed except for its mutant score. Its sign-off layout (runs 16 and 17) and the late change's
(run 21) were built again on this machine with the same figures (runs/28, section 2), and both sign-off runs
(commits 1adde1a and 318702c) end SIGNOFF OPEN with only the mutants open: six of the frozen partition's seven survivors sit in a write queue entry
that the port rules never fill, which `make formal` proves.

The top is open: no top of the current RTL is signed off. Each group of eight steering positions holds its
own copy of every lane's slot and of the lane's place in the group (commits 432ab02, 382016c and 5cb2d89), so that
no steering net feeds more than one group; the repair buffers of those nets had crowded the spot where the detailed
routes of runs 26b and 27a stalled (runs/26 to runs/28). Run 29 is the first top of that RTL (runs/29). Its
placement is at -264.3 ps against the -45 ps target, its tree step ends at -15.9 ps setup and +3.1 ps hold, and the
tree meets insertion (562.0 ps) but misses skew at SS (116.0 ps) on the placement estimate, because the partitions'
clock pins land 35 ps apart in steps of one delay buffer. The steering's repair buffers are spread out: at most 15
in any 10 um window after global routing (run 28: 69). The global route has no overflow after 18 rip-up iterations,
at -120.9 ps setup (a partition scan output's unbuffered wire; register paths about -42 ps), -76.2 ps hold and 130
slew pins. Its detailed route ended with no marker after pass 14
(3 h 26 min at eight threads; 27a still had 524 after pass 16), and the antenna check found no violation. The
final report, the ECO stage and the sign-off runs of this layout have not run yet (runs/29, section 5).

The current RTL and scripts also carry two fixes, to the function and to the checks:

- A configuration write held in the ring link when both resets overlap, with `rst_n` released first, was applied
  after the reset. The register block now serves a request only while the ring reset pin, synchronized into
  `clk`, reads high. The top bench's `reset_both` run sweeps that case over 40 timings; it fails 23 of them on
  the previous RTL and passes on this one.
- `make check-tree` judges insertion delay at SS, skew at SS and FF and clock pin slew at typical, flat timing
  fails on negative slack and derates the record SRAMs by 10%, the late change's sign-off bench repeats every
  frozen run, and `make signoff` runs the layout checks on the late change's database too.

The table compares the specification's targets with what has been measured. Each figure names the run (runs/) or
commit that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Spill throughput, 8-register warps | 8 cycles per warp | 8 | bench FIGURE lines, commit d67dbde |
| Refill throughput, 8-register warps | 8 cycles per warp | 8 | bench FIGURE lines, commit d67dbde |
| Refill latency, grant to first beat | 7 cycles | 6 | bench FIGURE lines, commit d67dbde |
| Top testbench runs | all pass | 16 of 16 items, 12 runs | signoff bench, commit d67dbde (landing checks) |
| Partition testbench runs | all pass | 9 of 9; late change 10 of 10 | signoff bench, commits 1adde1a and 318702c |
| Line and branch coverage | 90% | top 98.6% and 97.5%; partition 90.9% and 95%; late change 91.3% and 96.2% | `make coverage`, commit d67dbde, and signoff coverage, commits 1adde1a and 318702c |
| Mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | top 29 of 30 and 18 of 20 (survivor 13 over all modules, the partition's, and 96 and 98 in control logic, both proved unobservable by `make formal`); partition 23 of 30 (miss) and 18 of 20, six survivors proved unreachable; late change 25 of 30 (miss) | signoff mutants at commits d67dbde (top, partition) and 318702c (late change), `make formal` |
| Partition sign-off | SIGNOFF PASS | OPEN: 29 checks pass; mutants open | run 17 rebuilt, sign-off at commit 1adde1a |
| Partition setup and hold at sign-off (SS / FF) | WNS >= 0 | setup +8.8 ps, hold +5.3 ps | run 17 rebuilt, signoff slack |
| Partition slew at sign-off | 320 ps | none over | run 17 rebuilt, signoff electrical |
| Partition insertion delay | 350 ps | 306.8 ps SS (extracted) | `make check-tree`, run 17 rebuilt |
| Clock skew, partition, SRAM pins included | 100 ps | 73.3 ps SS, 42.7 ps FF | `make check-tree`, run 17 rebuilt |
| Clock pin slew (typical) | 60 ps | partition 43.4 ps; top 218.9 ps (run 11, earlier RTL, miss) | `make check-tree`, run 17 rebuilt and run 11 |
| Port register skew, partition | 5% of the period (45.5 ps) | 18.8 ps | signoff clocks, run 17 rebuilt |
| Partition DRC, routing, LVS, equivalence, gate simulation, IR drop | pass | pass | signoff, run 17 rebuilt |
| Partition power (workload) | | 94.5 mW (partition bench workload) | signoff power, run 17 rebuilt |
| Partition utilization | 50% | 50.2% | signoff figures, run 17 rebuilt |
| Partition outline | 21,817 um2 | 21,816 um2 (120.96 x 180.36 um) | signoff goals, run 17 rebuilt |
| Partition cells | about 24,000 | 27,736 synthesized | signoff size, run 17 rebuilt |
| Scan chains | at most 300 flops | partition 16 x 241; top 79 chains (78 of the spine and the ring's), 23,139 flops, the longest 296 | runs 16 and 29 |
| Top clock at placement (SS, 5% OCV, 30 ps) | WNS >= about -45 ps | -264.3 ps, TNS -19.1 ns (miss, run 29); -163.7 ps in probe 28b of the same RTL | runs 29 and 28b |
| Top setup and hold at global routing | | -120.9 ps setup (TNS -2.67 ns), -76.2 ps hold, 130 slew pins, no overflow | run 29 |
| Top insertion delay, `clk` to any register | 595 ps | 562.0 ps at SS after run 29's tree step on the placement estimate; 651.6 ps on run 27a's routed layout with its extraction (earlier RTL, miss) | `make check-tree`, runs 29 and 27 |
| Top clock pin to each partition | 245 ps | 263.0 to 298.1 ps at SS after run 29's tree step (miss); 183.0 to 263.9 ps on run 27a's routed layout | runs 29 and 27 |
| Clock skew, top, all registers | 100 ps | 116.0 ps at SS (miss) and 76.3 ps at FF after run 29's tree step on the placement estimate; 169.5 ps on run 27a's routed layout | `make check-tree`, runs 29 and 27 |
| Top sign-off | SIGNOFF PASS | not run on a top of the current RTL; run 11 (earlier RTL) FAIL with 21 checks passing | run 11, sign-off at commit 731c622 |
| Top static IR drop | 2.0% | 1.17% on VDD and VSS (earlier RTL) | run 11, signoff ir |
| SLVT share | at most 28% | partition 0%, top 23.2% after the tree step | runs 17 and 29 |
| Spine cells | 220,000 (twice the corrected estimate of 110,000) | 120,417 placed | run 29 |
| Top outline | 154,723 um2 | 154,722.8 um2 (384.08 x 402.84 um) | floorplan, runs 11 and 14 |
| Late change, partition bench | new data for reads at d >= -1 | 10 of 10 runs pass on the patched RTL; 9 of 10 fail on the frozen RTL as they must | `make eco-bench`, commit 6bdd035 |
| Late change, read pipeline model | exact refill | frozen model fails its exact-refill check, forward version passes (7.3 M states) | `make model`, commit 6bdd035 |
| Late change, partition sign-off | SIGNOFF PASS | OPEN: 29 checks pass (frozen, rtl, equiv, LVS, DRC, slack +7.1 ps and +8.8 ps hold, electrical, bench of the frozen runs and late_forward among them); only mutants open | run 21 rebuilt, sign-off at commit 318702c |

Open items are listed in `signoff/pending`. The top's open work is, in order: run 29's final report (`make repack-final`),
the ECO stage and the sign-off run of both top configurations, then the tree on the extracted layout, setup at placement and hold. The landing checks
(`bash .ci/run`) run their groups side by side and took about 11 minutes on this machine (13 of 13 steps passed
on commit d67dbde, from a clean clone with an empty HOME).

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

Build outputs go to `build/`, which is not part of the repository. The top's detailed route (`make repack-route`)
at eight threads took about 40 to 50 minutes a pass in its first three passes, and its resident set reached 47.4 GB
(run 29): on a machine of 48 GB, give it swap and run nothing beside it.
