# ============================================================================
# lane_partition_eco.toml : sign-off of the partition's late change
# ============================================================================

include = "signoff/lane_partition.limits.toml"
design  = "designs/lane_partition_eco.json"

# The late variant is the ECO on the frozen partition's routed database
# (make partition-late). Its synthesized netlist is the flow's synthesis of
# the patched RTL, from which the ECO copied the new logic.
[vars]
late   = "build/lane_partition/results/asap7/lane_partition/late"
fixed  = "build/lane_partition/results/asap7/lane_partition/late_fix"
frozen = "build/lane_partition/results/asap7/lane_partition/eco"

# The layout is the change after its repair with extracted parasitics
[files]
synth = "$late/1_2_yosys.v"
odb   = "$fixed/6_final.odb"
gds   = "$fixed/6_final.gds"

# The change adds logic and its repair buffers in free sites, resizes cells
# and reroutes the nets it touches. The partition's ports, pin shapes,
# outline and clock tree are what the top was built against, so they stay.
[frozen]
start  = "$frozen/6_final.odb"
keep   = ["ports", "pins", "outline", "clock_tree"]
reason = "the late change is an ECO inside the partition; the top's floorplan, pin placement and clock tree use the frozen abstract"

# The change is 4,402 cells of logic, and the repair after it added 427
# buffers on run 09's layout
[[goal]]
figure = "cells_added"
max    = 6000

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Modes. One file serves both and reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["flow/sdc/lane_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/lane_partition.sdc"]

# Port budgets of the partition, as for the frozen partition. spill_valid
# enables the input bank's clock gate, which is clocked about 150 ps ahead of
# the flops, so it gets 450 ps. Of the 879 ps left after uncertainty, the
# spine takes 600 ps and the partition keeps 279 ps for its pin buffer, edge
# wire and setup.
[[timing.port]]
name      = ["spill_valid*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["rst", "spill_*", "read_*", "refill_*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# Driver and load of every other port, the clock included
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan flops replace the plain flops after the floorplan, and the chains are
# stitched in layout. The RTL ties scan_out low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained in layout"
