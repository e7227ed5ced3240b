# Lane partition of the repacking crossbar: implementation settings.

include = "signoff/lane_partition.limits.toml"
design  = "designs/lane_partition.json"

# The sign-off layout is the ECO variant (make partition-eco, flow/eco.tcl and
# flow/eco_route.tcl), which repairs the last violations on the routed base run
[files]
synth = "build/lane_partition/results/asap7/lane_partition/base/1_2_yosys.v"
odb   = "build/lane_partition/results/asap7/lane_partition/eco/6_final.odb"
gds   = "build/lane_partition/results/asap7/lane_partition/eco/6_final.gds"

# The ECO may only add and resize buffers, move what it adds and reroute: the
# logic, ports, clock tree, pins and outline stay those of the routed base run.
[frozen]
start  = "build/lane_partition/results/asap7/lane_partition/base/6_final.odb"
keep   = ["logic", "ports", "clock_tree", "pins", "outline"]
reason = "setup, slew and hold repair of the last violations on the routed database"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Modes. One file serves both and reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["flow/sdc/lane_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/lane_partition.sdc"]

# Port budgets of the partition. Every port runs from a spine register to a
# partition register or back. spill_valid also enables the input bank's clock
# gate, which is clocked about 150 ps ahead of the flops, so it gets 450 ps. Of the 879 ps left after uncertainty, the spine
# takes 600 ps (clock to output and up to about 400 um of repeated wire to the
# far partition or back to the south strip) and the partition keeps 279 ps for
# its pin buffer, edge wire and setup.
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
