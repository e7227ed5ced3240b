# ============================================================================
# repack_late.toml : top level with the partition's late change
# ============================================================================

include = "signoff/repack.limits.toml"
design  = "designs/repack.json"

# The top holds about 140,000 cells besides four partitions, eight times the
# partition's count, so every tool gets four times its stock time-out
patience = 4

# The sign-off layout is the ECO variant's (make repack-eco, flow/eco.tcl and
# flow/eco_route.tcl), which repairs the routed top of the base run.
# -D layout=base judges the routed top before the ECO. Its GDS holds the late
# partition's layout (make repack-late-gds, REPACK_LATE_LAYOUT=$layout).
[files]
synth = "build/repack/results/asap7/repack/base/1_2_yosys.v"
odb   = "build/repack/results/asap7/repack/$layout/6_final.odb"
gds   = "build/repack/results/asap7/repack/late_$layout/6_final.gds"

# The ECO (slew, capacitance and hold repair, and the reroute of a short) may
# only add and resize buffers, move what it adds and reroute: the logic,
# ports, clock tree, pins and outline stay those of the routed top.
[frozen]
start  = "build/repack/results/asap7/repack/base/6_final.odb"
keep   = ["logic", "ports", "clock_tree", "pins", "outline"]
reason = "slew, capacitance and hold repair and the reroute of a short on the routed database"

# Hardened partition, four placements of one master, after the late change.
# The top is not rebuilt, so its abstract stays the one its layout was made
# with (the late change keeps outline and pins, and only the obstructions
# of the abstract follow its cells). The timing views and GDS are those of
# the late database (make partition-late-views), and the partition's own
# sign-off run is lane_partition_eco.toml's.
[vars]
layout     = "eco"
late       = "build/lane_partition/results/asap7/lane_partition/late_fix"
late_views = "build/repack/views/late"
top_views  = "build/repack/views/6_final"

[[macro]]
name   = "lane_partition"
lef    = "$top_views/lane_partition.lef"
gds    = "$late/6_final.gds"
lib    = { slow = "$late_views/lane_partition_slow.lib", typical = "$late_views/lane_partition_typical.lib", fast = "$late_views/lane_partition_fast.lib" }
report = "build/signoff/lane_partition_eco/report.json"

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Modes. One file serves both and reads SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["flow/sdc/repack.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/repack.sdc"]

# Scan flops replace the plain flops after the floorplan, and the chains are
# stitched in layout. The RTL ties scan_out low.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained in layout"

# ============================================================================
# Allowed structure
# ============================================================================
# A lane's bucket is its key modulo NUM_BUCKETS (interface specification,
# spill port). NUM_BUCKETS is 16, so each lane reads key bits [3:0] and its
# bits 4 and 5 (spill_key[6L+4] and [6L+5]) are unread by design.
[[allow]]
what   = "unread_input"
names  = [
  "spill_key[4]", "spill_key[5]", "spill_key[10]", "spill_key[11]", "spill_key[16]", "spill_key[17]",
  "spill_key[22]", "spill_key[23]", "spill_key[28]", "spill_key[29]", "spill_key[34]", "spill_key[35]",
  "spill_key[40]", "spill_key[41]", "spill_key[46]", "spill_key[47]", "spill_key[52]", "spill_key[53]",
  "spill_key[58]", "spill_key[59]", "spill_key[64]", "spill_key[65]", "spill_key[70]", "spill_key[71]",
  "spill_key[76]", "spill_key[77]", "spill_key[82]", "spill_key[83]", "spill_key[88]", "spill_key[89]",
  "spill_key[94]", "spill_key[95]", "spill_key[100]", "spill_key[101]", "spill_key[106]", "spill_key[107]",
  "spill_key[112]", "spill_key[113]", "spill_key[118]", "spill_key[119]", "spill_key[124]", "spill_key[125]",
  "spill_key[130]", "spill_key[131]", "spill_key[136]", "spill_key[137]", "spill_key[142]", "spill_key[143]",
  "spill_key[148]", "spill_key[149]", "spill_key[154]", "spill_key[155]", "spill_key[160]", "spill_key[161]",
  "spill_key[166]", "spill_key[167]", "spill_key[172]", "spill_key[173]", "spill_key[178]", "spill_key[179]",
  "spill_key[184]", "spill_key[185]", "spill_key[190]", "spill_key[191]"
]
reason = "with 16 buckets a lane's bucket is key[3:0]; the port keeps the specified 6-bit key so that NUM_BUCKETS can grow to 48 without a port change"

# ============================================================================
# Crossings
# ============================================================================
# In shift the reset synchronizers are bypassed, so the scan controller drives
# both resets from their pins in step with the shift clock.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the clk reset synchronizer and the scan controller drives rst_n in step with the shift clock; ring_rst_n, whose synchronizer is bypassed too, has no entry here because the shift mode is not searched and the SDC gives it no clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously at the pin and released through reset_sync in the clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["ring_rst_n"]
to     = ["*u_ring_running_sync*"]
modes  = ["func"]
reason = "ring reset pin synchronized into clk by sync_cell, so that the register block serves no request while the ring is in reset"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously at the pin and released through reset_sync in the ring_clk domain"

# Ring handshake between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from   = ["*u_link.request"]
reason = "ring node request, a level held until acknowledged, synchronized into clk by sync_cell"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_csr.acknowledge"]
reason = "register block acknowledge, a level held until the request drops, synchronized into ring_clk by sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["*u_link.command_write", "*u_link.command_index", "*u_link.command_data"]
reason = "command fields held stable while the request is high and sampled only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["*u_csr.reply_data"]
reason = "reply value held stable while the acknowledge is high and sampled only once the synchronized acknowledge is seen"
