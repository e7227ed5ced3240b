# Lowville-RPX thread payload repacking crossbar

The repacking crossbar sits beside the register file of one SM. The SM spills the live registers of diverged
threads into it as whole-thread records tagged with a 6-bit coherence key, and takes back full warps of threads
that share a bucket. The block is built in ASAP7 at 1.1 GHz as a top level `repack` that holds a spine and four
placements of one hardened partition `lane_partition`, with 33 SRAMs in all (32 record SRAMs of 256x64 and one
256x32 link SRAM).

![Routed lane_partition](doc/images/lane_partition_final.png)

The picture shows the routed partition (run 09): the eight record SRAMs in two columns on the east edge, rows
1.08 um apart, and the crossbar logic along the west edge that faces the spine, where all 1,425 signal pins sit.

![Top level after global routing](doc/images/repack_grt.png)

The top after global routing (run 11), drawn by `make picture LEVEL=repack PICTURE_STAGE=5_1_grt
PICTURE_PIXELS=1600`: the four partitions (the west pair mirrored), the 140 um spine between them with the link
SRAM at its north end, the south strip, and the pin groups on the south and north edges and in the channels. The
spine's cells (grey) sit mostly below mid-height, around the allocator. The overflow engine's cells form the band
near the north end, along the south edge of their region.

![Routed top level](doc/images/repack_final.png)

The routed top after the ECO stage (run 12, `make picture LEVEL=repack PICTURE_STAGE=6_final PICTURE_PIXELS=1600`). M7 (pink) carries
most of the spine's vertical wires, and the strip at the south edge holds the spill and refill pins' fan-out.

## Status

The design is not signed off. The partition has been carried through scan stitching, clock tree synthesis, routing
and GDS at full size and through the whole sign-off (run 09; SIGNOFF OPEN under signoff 1.6d, with mutants, slack
and clocks open), and the RTL is frozen at commit 9a52b5d (doc/plan.rst, section 9). The partition is within a few
picoseconds of its timing and its remaining sign-off items are listed below. The top level is routed to GDS (run
11, flow of commit 3fa4b06) on a 140 um spine, and its whole sign-off run (commit 731c622) ended SIGNOFF FAIL:
21 checks pass, routing fails on one M6 short and levels on the partition's open run, and slack (setup -296.6 ps,
hold -26.9 ps), electrical (1,129 slew pins), clocks, rtl, size and mutants are open. An ECO stage on the routed
top (`make repack-eco`, run 12) repaired hold to -6.6 ps on one endpoint, cut the slew misses from 1,129 to 278 pins
and routed with no violation; its sign-off so far covers slack, electrical and frozen (runs/12). The top still misses setup by about 300 ps and its clock tree targets. The table compares the
specification's targets with what has been measured. Each figure names the run (runs/) or commit that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Spill throughput, 8-register warps | 8 cycles per warp | 8.00 | bench workload, RTL 9a52b5d |
| Refill throughput, 8-register warps | 8 cycles per warp | 8.00 | bench workload, RTL 9a52b5d |
| Refill latency, grant to first beat | 7 cycles | 6 | bench workload, RTL 9a52b5d |
| Testbench runs | all pass | 12 of 12 | bench, RTL 9a52b5d |
| Line and branch coverage | 90% | 98.4% and 97.6% | `tb/coverage.sh`, commit 809bcff |
| Mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | top 25 of 30 and 17 of 20 (miss), partition 21 of 30 (miss) | signoff mutants |
| Partition sign-off | SIGNOFF PASS | OPEN: 24 checks pass; mutants, slack and clocks open (signoff 1.6d) | run 09's layout, sign-off at commit a754265 |
| Partition setup at sign-off (SS) | WNS >= 0 | -9.8 ps on 3 endpoints (miss; -12.3 ps in run 07) | run 09 |
| Partition hold at sign-off (FF) | WNS >= 0 | -3.3 ps on 3 scan inputs (miss) | run 09 |
| Partition DRC, routing, LVS, equivalence, gate simulation, IR drop | pass | pass (6 M4 spacing faults in run 07, fixed) | run 09 |
| Partition power (workload) | | 83.0 mW | run 09 |
| Partition insertion delay | 350 ps | 264 ps typical, 354 ps SS (extracted) | `make check-tree`, run 09 |
| Clock skew, partition | 100 ps | 108 ps typical, 145 ps SS, SRAM pins included (miss) | `make check-tree`, run 09 |
| Clock pin slew (typical) | 60 ps | 51 ps partition; 218.9 ps top, extracted (miss) | `make check-tree`, runs 09 and 11 |
| Port register skew, partition | 5% of the period (45.5 ps) | 48.0 ps on 3 of 1,414 (miss) | run 09 |
| Partition utilization | 50% | 49.6% routed, fill left out | `make check-floorplan`, run 09 |
| Partition aspect | about 1.5:1 | 1.49:1 (120.96 x 180.36 um) | run 01 |
| Partition cells | about 24,000 | 27,736 synthesized | run 02 |
| Scan chains | at most 300 flops | partition 16 x 241 (shift simulation passes); spine 64 chains of up to 272 and the ring chain | runs 09 and 11 |
| Top clock at placement (SS, 5% OCV, 30 ps) | WNS >= about -45 ps | -159.9 ps, TNS -46.9 ns (miss; -262.5 ps in run 10) | run 11 |
| Top after the clock tree (SS / FF) | WNS >= 0 | setup -180.3 ps (966 endpoints), hold -59.0 ps, hold TNS -2.7 ns (miss) | run 11 |
| Top after global routing (SS / FF) | WNS >= 0 | setup -238.2 ps (1,610 endpoints), hold -41.3 ps (116 endpoints) (miss) | run 11 |
| Top global routing | no overflow | 0 after six congestion passes (26,208 and stopped in run 10) | run 11 |
| Top detailed routing | no violation | 1 M6 short at the edge of `u_part1` in run 11; 0 after the ECO | runs 11 and 12 |
| Top setup and hold at sign-off (SS / FF) | WNS >= 0 | run 11: setup -296.6 ps (1,727 of 39,661 endpoints), hold -26.9 ps (120), flat timing -301.6 and -26.9 ps; run 12 (ECO): setup -302.8 ps (1,662), hold -6.6 ps (1) (miss) | runs 11 and 12, signoff slack and `make flat-sta` |
| Top slew and capacitance at sign-off | none over | run 11: 1,129 slew and 4 capacitance pins at SS; run 12 (ECO): 278 and 1 (miss) | runs 11 and 12, signoff electrical |
| Top sign-off | SIGNOFF PASS | FAIL: 21 checks pass (drc on sampled windows); routing (the M6 short) and levels (no passing partition run) fail; mutants, size, rtl, slack, clocks and electrical open | run 11, sign-off at commit 731c622 |
| Top static IR drop | 2.0% | 1.17% on VDD and VSS (estimate: partition power from its Liberty view) | run 11, signoff ir |
| Top scan shift | all chains shift | 129 chains, 32,836 flops, pass | `make scan-shift LEVEL=repack`, run 11 |
| Top insertion delay, `clk` to any register | 595 ps | 533.7 ps typical, 699.4 ps SS, extracted (miss at SS) | `make check-tree`, run 11 |
| Top clock pin to each partition | 245 ps | 352 to 354 ps (south pair), 391 to 393 ps (north pair) at SS, placement estimate (miss) | run 11 |
| Clock skew, top, all registers | 100 ps | 178.2 ps typical, 245.8 ps SS, extracted (miss) | `make check-tree`, run 11 |
| SLVT share | at most 28% | partition 0%, top 22.3% | runs 09 and 11 |
| Spine cells | 220,000 (twice the corrected estimate of 110,000) | 110,807 synthesized, 102,725 logic cells routed, pass | `signoff run --only size` on runs 11 and 12 |

Open items are listed in `signoff/pending`. The partition's remaining timing items are the `spill_valid` path
into the clock gate of its 1,112-flop input bank, whose gate is clocked ahead of the bank, and the skew of that
bank against the mean clock of the port registers. The top's allocator paths run through the 16-bucket event pick
of A2 and the A1 rank tree (runs 08 to 11). The top's tree is now the larger problem: on the 140 um spine its
own flops arrive at 618 ps on average at SS, so insertion, skew and the partitions' clock pins all miss (run 11).
The landing checks (`bash .ci/run`) take about 35 minutes on this machine.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file: `repack_pkg.sv`, `common/` (SRAM, clock gate and synchronizer wrappers), `partition/`, `spine/`, `repack.sv` |
| `sim/` | simulation models of the kit's clock gates and of the SRAMs (the SRAM models overwrite, as the memories do), the four-state testbench and the scan shift harness |
| `tb/` | the self-checking top-level testbench and the coverage script |
| `model/` | the Murphi protocol models, the Python reference model and the generator of the directed cases |
| `tests/cases/` | directed cases written by `model/make_cases.py` |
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
| `bash .ci/run` | the landing checks: sign-off groups lock, design, bench and mutants at both levels, coverage, the four-state reset check, the partition through placement with its checks, and the early sign-off of both levels |
| `make place`, `make final` | `lane_partition` through placement, or through clock tree, routing and GDS |
| `make repack-place`, `make repack-final` | the top level through placement, or to GDS, on the partition's views |
| `make repack-eco` | slew, capacitance and hold repair and a new route on the routed top (`flow/eco.tcl`, `flow/eco_route.tcl`), whose 6_final files are the top's sign-off layout |
| `make signoff` | both levels to GDS from a clean checkout, the sign-off command on each and every check below |
| `make check-place`, `make check-floorplan LEVEL=...` | a level's constraints, supplies, floorplan, pins, macros, channels and scan chains |
| `make check-tree LEVEL=...` | insertion delay, skew, clock pin slew, SLVT share and SRAM leaf buffers of a level's tree |
| `make flat-sta CORNER=slow MODE=func` | timing of both levels flat in OpenSTA, each partition with its own SPEF |
| `make scan-shift LEVEL=...` | a shift simulation through every scan chain of a level's layout |
| `make xcheck`, `make coverage` | the four-state reset check in Icarus and the RTL line and branch coverage |
| `make model` | the Murphi models (outside CI, about two minutes) |
| `make cases` | regenerate the directed cases |
| `signoff run signoff/repack.toml` | the sign-off of the top (and `signoff/lane_partition.toml` for the partition) |

Build outputs go to `build/`, which is not part of the repository.
