# Top level of the repacking crossbar: implementation settings.

include = "signoff/repack.limits.toml"
design  = "designs/repack.json"

# The top holds about 140,000 cells besides four partitions, eight times the
# partition's count, so every tool gets four times its stock time-out
patience = 4

[files]
synth = "build/repack/results/asap7/repack/base/1_2_yosys.v"
odb   = "build/repack/results/asap7/repack/base/6_final.odb"
gds   = "build/repack/results/asap7/repack/base/6_final.gds"

# Hardened partition, four placements of one master. Its abstract and timing
# views are written by the top's flow (repack-views), one corner per session,
# from the partition's database of the stage named here: 6_final for sign-off,
# 3_place for the early checks (-D partition_stage=3_place).
[vars]
partition_stage = "6_final"

[[macro]]
name = "lane_partition"
lef  = "build/repack/views/$partition_stage/lane_partition.lef"
gds  = "build/lane_partition/results/asap7/lane_partition/base/6_final.gds"
lib  = { slow = "build/repack/views/$partition_stage/lane_partition_slow.lib", typical = "build/repack/views/$partition_stage/lane_partition_typical.lib", fast = "build/repack/views/$partition_stage/lane_partition_fast.lib" }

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
# Crossings
# ============================================================================
# In shift the reset synchronizers are bypassed, so the scan controller drives
# both resets from their pins in step with the shift clock.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the resets are driven by the scan controller"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserted asynchronously at the pin and released through reset_sync in the clk domain"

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
