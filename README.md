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

The design is not signed off. The RTL, testbench and specification are complete at full size, the partition is
placed on its designed floorplan, and the top level is being brought through placement. The table compares the
specification's targets with what has been measured so far; each figure names the run that made it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, partition placed (SS, 5% OCV, 30 ps) | WNS >= about -45 ps at placement | +18.8 ps, TNS 0 | runs/01, commit 7493598 |
| Spill throughput, 8-register warps | 8 cycles per warp | 8.00 | bench workload |
| Refill throughput, 8-register warps | 8 cycles per warp | 8.00 | bench workload |
| Refill latency, grant to first beat | 7 cycles | 6 | bench workload |
| Testbench runs | all pass | 12 of 12 | bench, NUM_BUCKETS 16 |
| Partition cells | about 24,000 | 27,736 synthesized | runs/02 |
| Spine cells (sign-off size limit 48,000 logic cells) | 16,000 planned | 70,392 logic cells | runs/02 and the rank rework |
| Partition utilization | 50% | 46.4% (cells and SRAMs) | runs/01 |
| Partition aspect | about 1.5:1 | 1.49:1 (120.96 x 180.36 um) | runs/01 |
| SLVT share | at most 28% | 0% (partition) | runs/01 |
| Scan chains | at most 300 flops | partition 16 x about 241; spine 64 for 16,769 flops | runs/02 |
| Insertion delay, skew, IR drop, DRC, LVS | see doc/plan.rst | not yet measured (no clock tree or routing yet) | |

Open items are listed in `signoff/pending` (sign-off) and `tb/pending` (testbench).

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
