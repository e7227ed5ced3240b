# Lowville-RPX thread payload repacking crossbar

The repacking crossbar sits beside the register file of one SM. The SM spills the live registers of diverged
threads into it as whole-thread records tagged with a 6-bit coherence key, and takes back full warps of threads
that share a bucket. The block is built in ASAP7 at 1.1 GHz as a top level `repack` that holds a spine and four
placements of one hardened partition `lane_partition`, with 33 SRAMs in all (32 record SRAMs of 256x64 and one
256x32 link SRAM).

![Placed lane_partition](doc/images/lane_partition_place.png)

The picture shows the placed partition: the eight record SRAMs in two columns on the east edge, the crossbar
logic along the west edge that faces the spine, where all 1,425 signal pins sit.

## Status

The design is not signed off. The RTL, testbench and specification are complete at full size with
`NUM_BUCKETS` = 16, the partition is placed on its designed floorplan within its timing target, and the top level
is placed but misses its clock by a wide margin in the spine's allocator. The table compares the specification's
targets with what has been measured so far; each figure names the run or commit that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Partition clock at placement (SS, 5% OCV, 30 ps) | WNS >= about -45 ps | +16.4 ps, TNS 0 | run 04 (runs/), commit b4bf83d |
| Top clock at placement (SS, 5% OCV, 30 ps) | WNS >= about -45 ps | -486 ps, TNS -563 ns (miss; -675 ps in run 03) | run 05 (runs/), commit a4b1273 |
| Spill throughput, 8-register warps | 8 cycles per warp | 8.00 | bench workload, commit of this README |
| Refill throughput, 8-register warps | 8 cycles per warp | 8.00 | bench workload |
| Refill latency, grant to first beat | 7 cycles | 6 | bench workload |
| Testbench runs | all pass | 12 of 12 | bench |
| Mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | top 25 of 30 and 17 of 20 (miss), partition 21 of 30 (miss) | signoff mutants |
| Partition cells | about 24,000 | 27,736 synthesized, 28,834 placed | runs 02 and 04 |
| Spine logic cells | sign-off limit 48,000 | 70,392 (miss) | run 02 and the rank rework |
| Partition utilization | 50% | 46.3% (cells and SRAMs) | run 04 |
| Partition aspect | about 1.5:1 | 1.49:1 (120.96 x 180.36 um) | run 01 |
| SLVT share | at most 28% | 0% (partition and top) | runs 04 and 05 |
| Scan chains | at most 300 flops | partition 16 x 241; spine 64 chains for 16,769 flops | run 02, check-floorplan |
| Insertion delay, skew, IR drop, DRC, LVS | see doc/plan.rst | not yet measured (no clock tree or routing yet) | |

Open items are listed in `signoff/pending`. The next step on timing is the allocator's A2 stage, which still holds
the fill and count sum, the wrap compare, the choice of the opening bucket and the lane placement in one cycle
(run 05). The landing checks (`bash .ci/run`) take about 30 minutes on this machine, half of it in the two mutant
checks.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file: `repack_pkg.sv`, `common/` (SRAM, clock gate and synchronizer wrappers), `partition/`, `spine/`, `repack.sv` |
| `sim/` | simulation models of the kit's clock gate and of the SRAMs (the SRAM models overwrite, as the memories do) |
| `tb/` | the self-checking top-level testbench and its pending list |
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
| `bash .ci/run` | the landing checks: sign-off groups lock, design and bench at both levels, the partition through placement with its checks, and the early sign-off of both levels |
| `make place` | synthesis, floorplan, power grid, scan flop swap and placement of `lane_partition` |
| `make check-place`, `make check-floorplan` | the placed partition against its constraints, supplies, floorplan and scan targets |
| `make repack-place` | the top level through placement, with the partition views taken from its placed database |
| `make model` | the Murphi models (outside CI, about two minutes) |
| `make cases` | regenerate the directed cases |
| `signoff run signoff/repack.toml` | the sign-off of the top (and `signoff/lane_partition.toml` for the partition) |

Build outputs go to `build/`, which is not part of the repository.
