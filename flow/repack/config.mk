# ============================================================================
# config.mk : ORFS settings of the repack top level
# ============================================================================
FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = repack
export DESIGN_NICKNAME = repack

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The partition is a hardened block, so its Liberty view stands for its RTL
# and the record SRAM wrapper is left out with it.
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/repack_pkg.sv \
                        $(filter-out %/sram_256x64.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/spine/*.sv)) \
                        $(PROJECT_DIR)/rtl/repack.sv
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = lane_partition
export SDC_FILE          ?= $(PROJECT_DIR)/flow/sdc/repack.sdc

# Abstract and timing views of the placed partition, one corner per file
export PARTITION_VIEWS ?= $(PROJECT_DIR)/build/repack/views

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PARTITION_VIEWS)/lane_partition.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PARTITION_VIEWS)/lane_partition_slow.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Map at the slow corner. The link SRAM has only a typical view, so it joins
# both corners.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PARTITION_VIEWS)/lane_partition_fast.lib

# LVT first, so flops and clock buffers are LVT. SLVT serves the paths that
# LVT leaves short, within the 28% share that the specification allows.
export ASAP7_USE_VT ?= LVT RVT SLVT

export ABC_CLOCK_PERIOD_IN_PS = 909

# No adder map, as in the partition. The spine's paths are long and wire-bound
# (runs 11 and 12), so ABC maps with its speed script.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# Registers keep their RTL names (synth_names.tcl)
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_names.tcl

# Keep every module, so cells can be counted by unit
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die 384.08 x 402.84 um, derived in flow/repack/floorplan.tcl. The core is
# inset by 1.08 um (four rows) on every side.
export DIE_AREA  ?= 0 0 384.08 402.84
export CORE_AREA ?= 1.08 1.08 383.0 401.76

export FOOTPRINT_TCL      = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/unit_regions.tcl

# Rows stay 2 um clear of the partitions and the link SRAM
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# The allocator's region (flow/repack/unit_regions.tcl) is centred on the
# channel between the partition pairs and kept clear of the partitions'
# spine edges. Run 24's region spanned the spine, and its steering packed
# 24 to 31 cell pins per um2 within 10 um of the west partitions' pins,
# where runs 22 and 24 left most of their detailed routing markers. Run 25
# kept the region 14 um from the edges and 130 um high: the region was 72%
# full, and detailed routing stalled inside it (7,538 markers after seven
# passes, on the steering and rank logic). At 7 um and 150 um high it is
# 55% full; on run 26's placement no 10 um bin holds more than 2,747 pins
# (run 25: 3,575) and a global route of the placement had 32 overflowing
# gcells after five rip-up iterations (run 25: 75).
export ALLOCATOR_HEIGHT = 150.0
export ALLOCATOR_INSET  = 7.0

# The scan ports of the west partitions' chains (0 to 31) sit in the west
# channel, the rest in the east channel (flow/repack/pins.tcl). From the east
# channel, a west partition's scan_out crossed the spine and missed its
# 40% output budget by 97.5 ps at placement; from the west channel the
# placement's WNS is -76.7 ps (run 25).
export WEST_SCAN_CHAINS = 32

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The spine rows are sized for about 50% utilization, so a target density
# above that keeps each unit together along its data flow.
export PLACE_DENSITY ?= 0.60

# The routability mode counts the nets over the partitions, where only M7 is
# open, as overflow that no cell move removes (37% of the tiles), and spends
# its iterations on it. It stays off and congestion is judged at global route.
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0

# Global placement stops at 20% overflow. From 20% to the stock 10% the
# spreading raised the wire length by 12% and pushed repair buffers of the
# scan ports into the far corners of the south strip (run 19, -394 ps);
# stopped at 20% the same netlist placed at -157 ps, and the legalizer moves
# no cell more than 40 um.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.2

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# Repair buffers on the long nets from the channel pins can land over a
# partition, up to 60 um from a row. The legalizer's stock reach (500 sites
# by 100 rows, about 27 um) is raised to 120 by 60 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {120 60}

# Port and repair buffers that land inside the overflow engine's region join
# its group before legalization, and the inputs that both partitions of one
# side share get a buffer each beside their pins (flow/repack/partition_inputs.tcl)
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/pre_detail_place.tcl

# Run 24 kept the allocator's steering and rank cells two sites apart
# (PLACE_PAD_INSTANCES, PLACE_PAD_SITES in pre_detail_place.tcl). It changed
# neither the pins per 10 um bin nor the global route's demand, and with the
# region inset the detailed placement's improvement step broke the padding
# of 1 to 4 cells (DPL-0033), so run 25 padded no cell. Run 26b's detailed
# route then stalled in one box of 6 by 6.5 um on the steering's lane selects
# (AO32x1, AO33x2, OR4x1 and OR5x1 side by side, M2 and M3 end-of-line and
# short markers). Only the steering and rank cells with five or more signal
# pins are now kept one site apart (run 27: 15,231 cells, placement WNS
# within 4 ps, the global-route probe's overflow after five iterations 16
# gcells against 32).
export PLACE_PAD_INSTANCES = u_allocator/u_steer/* u_allocator/u_rank/*
export PLACE_PAD_SITES     = 1
export PLACE_PAD_MIN_PINS  = 5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The flow reads its wire estimates from LAYER_PARASITICS_FILE; SET_RC_TCL
# is left for the project's own scripts. Up to run 19 the top's tree was
# built and balanced on the platform's clock wire estimate (51 ohm/um).
export SET_RC_TCL            = $(PROJECT_DIR)/flow/set_rc.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# As in the partition: LVT buffers, clusters of up to 20 sinks within 50 um,
# buffers 100 um apart and clock gates resized before the tree is built.
# The clock gates form the tree builder's macro tree. Its stock clusters of
# four gates within 360 um gave long wires and spread the gated registers
# over 300 ps, so they are clustered by eight within 60 um, and the levels
# of gated and free branches are balanced.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                  -sink_clustering_size 20 -sink_clustering_max_diameter 50 \
                  -distance_between_buffers 100 \
                  -macro_clustering_size 8 -macro_clustering_max_diameter 60 -balance_levels
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_L

# Clock gates whose registers spread over more than 40 um (the refill
# egress's across the south strip, the spill banks') are cloned by slices of
# 40 um. With slices of 80 um the latest clone's subtree ended 534 ps after
# the clock pin at SS (run 11's tree without its delay buffers).
export CLOCK_GATE_SPAN_UM = 40

# As in the partition, the gated subtrees are balanced from measured
# arrivals (flow/clock_balance.tcl). Run 11's tree builder delayed the top's
# registers to 618 ps on average at SS with 98 delay buffers, against 317 to
# 534 ps without them. The link SRAM is clocked ahead, as the record SRAMs.
export CLOCK_BALANCE_CELL    = BUFx2_ASAP7_75t_L
export CLOCK_BALANCE_STEP_PS = 25
export CLOCK_BALANCE_EARLY = *u_macro_clock_leaf 30

# A group is split into its branches where its own sinks spread over more
# than 40 ps: run 19's register tree and wide gated banks kept 200 ps of
# spread after balancing (455 to 662 ps). With 20 ps the top had 831 groups
# and the first pass alone added 4,056 delay cells.
export CLOCK_BALANCE_SPREAD_PS = 40

# The south strip's gates were the latest groups (590 to 654 ps), reached
# through the middle of the block although they lie within 200 um of the
# clk pin. Rails of SLVT buffers every 40 um run from the pin along the strip
# and up the spine, and every gate group later than 520 ps takes its clock
# from a rail buffer within 60 um. At 540 ps hold after the tree step was
# -34.5 ps at FF, at 520 ps -3.5 ps (tree steps 24d and 24e).
export CLOCK_BALANCE_LATEST_PS = 520
export CLOCK_BALANCE_TAP_UM    = 60
export CLOCK_RAIL_CELL         = BUFx16f_ASAP7_75t_SL
export CLOCK_RAIL_STEP_UM      = 40
export CLOCK_RAIL_SPEC         = east 200 west 200 north 400

# The partitions' clock chains use SLVT buffers: with LVT the north
# partitions' pins were reached 357 ps after the clk pin, 319 ps with SLVT
export CLOCK_CHAIN_CELL = BUFx16f_ASAP7_75t_SL

# One buffer beside the clk pin drives the tree, the rails and the chains.
# On run 20's placement it brought the partitions' clock pins from 309 to
# 328 ps down to 282 to 300 ps.
export CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_SL

# The partitions' clock pins are delayed in BUFx4 steps of about 28 ps
# (post_cts.tcl). A BUFx2 SLVT step was as long.
export PARTITION_CLOCK_DELAY_CELLS = BUFx4_ASAP7_75t_L

# Slew and capacitance are repaired ahead of the balance (post_cts.tcl)
export REPAIR_DESIGN_FIRST = 1

# The tree step's legalizations reach as far as the placement's: on run
# 26b's placement that repair put a buffer (wire23470) beyond the stock
# 27 um reach and the step stopped (DPL-0036)
export CTS_DETAIL_PLACEMENT_ARGS = -max_displacement {120 60}

# The partitions' registers are centred in the window that keeps the skew and
# their latest register within the specification's 100 and 595 ps
export PARTITION_CLOCK_LATEST_PS = 595
export PARTITION_CLOCK_SKEW_PS   = 100

# The tree's buffers, chains and gates are set FIRM before the timing
# repair, so that its legalization leaves the balanced tree in place
# (post_cts.tcl)
export CLOCK_TREE_FIRM = 1

# Timing is repaired in post_cts.tcl, after the link SRAM is joined to the
# tree and the SDC is read again with the tree in place
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export PROJECT_SDC_FILE       = $(SDC_FILE)

# The allocator still misses the clock by far, and repair over every failing
# endpoint ran for hours without gain, so repair works on the worst 5%, and
# setup repair stops after 600 iterations (about 20 minutes; run 10 gained
# 17 ps between iterations 700 and 1,050) before hold repair
export TNS_END_PERCENT           = 5
export POST_CTS_SETUP_ITERATIONS = 600

# The tree step's hold repair may use the kit's delay cells. On run 20's
# placement it then inserted 4,406 buffers instead of 17,012.
export HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_*

# Scan chains are stitched in post_cts.tcl, leaf by leaf of the tree in bands
# of 8 um: 78 on clk (23,040 flops at 300 at most) and one on ring_clk. The
# partitions' chains reach their ports in the RTL.
export SCAN_STITCH_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAIN_SPEC  = clk 64 78 ring_clk 142 1
export SCAN_BAND_UM     = 8
export SCAN_CHAIN_LIMIT = 300

# Each chain takes its tree leaves latest first, so that no shift path
# launches later than it captures
export SCAN_LATEST_FIRST = 1

# Each chain ends on the flop nearest its scan_out port in the east channel
export SCAN_END_NEAR_PORT = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Ports that the floorplan put on one position move to free tracks first
# (GRT-0080 on six east scan ports in run 10), and the clock nets lose the
# tree builder's non-default rule
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_global_route.tcl

# M5 and M7 keep 10% of their tracks in reserve instead of the platform's
# 25%: above the rows they meet no cell pin, and their power straps are
# already blocked out. The spine's vertical wires ride on them.
export GRT_LAYER_ADJUSTMENTS = M5 0.10 M7 0.10

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Design and timing are repaired again after global routing, with its
# parasitics, so that the routed-database ECO stage is left with the last few
# violations only. Setup repair there takes about 6 s an iteration on this
# top and stops after 150 (pre_global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 0
export GRT_SETUP_ITERATIONS    = 150

# Slew and capacitance left by the setup repair are repaired once more after
# it (pre_global_route.tcl).
export GRT_REPAIR_DESIGN_AGAIN = 1

# Hold is not repaired here. Both attempts of run 20 and run 22 stopped in
# the incremental global route after hold repair with GRT-0232 (the repair
# stacks buffers on a scan input that it never fixes, and a cap on its
# iterations is not honoured), so hold is repaired on the routed database
# (repack-eco) with extracted parasitics.
export GRT_HOLD_ITERATIONS     = 0

# With -allow_congestion the first route keeps its result where overflow
# remains, so that its congestion reports can be read. It does not reach the
# incremental routes after the repairs, which still stop on overflow.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# Detailed routing stops after pass 16 instead of the platform's 64, and
# writes its database with whatever markers are left; the ECO stage
# (repack-eco) spreads the cells under a cluster of them and routes the nets
# that its DRC report names again. The router's end iteration counts from 0
# and includes the pass it names, so 16 runs passes 0 to 16. Runs 26b and 27a
# had their fewest markers after passes 15 and 16 (287 and 524), all but a
# few in one spot of the steering; pass 17 changes the router's rip-up
# settings and rose to 1,239 and 3,462 markers (runs/26, section 9; runs/27,
# sections 6 and 7). Run 27a's routed database was made under the earlier
# value of 17 (passes 0 to 17, commit db9ecbe). The ECO stage's own detailed
# route reads the same bound.
export DETAILED_ROUTE_END_ITERATION = 16

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# M8 and M9 get a resistance before the final report's drop analysis, and nets
# that share an instance's name are renamed before the netlist is written
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl

# The partition's own layout is merged into the top's GDS
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/lane_partition/results/asap7/lane_partition/eco/6_final.gds

# The ECO stage (repack-eco, flow/eco.tcl) moves the logic cells under a
# cluster of the routed stage's DRC markers out from the cluster's centre and
# legalizes them two sites apart, then routes their nets again. Run 27a's
# detailed route had 720 of its 1,617 markers after the fifth pass in one
# 5 um tile of the steering (x 155 um, y 200 um), where ten BUFx16f repair
# buffers of the lane select nets (14 to 27 sinks each) and the AO32x1 and
# AO33x2 lane selects they drive sit within 4 by 8 um (runs/27, section 6).
# A probe of the spread on 27a's global route with that report (factor 2,
# two sites, tiles of 60 markers or more) moved 461 of 462 cells by 4.5 um on
# average (10.3 um at most) and left the 4 by 8 um window 18% full with 44
# cells; the 25 by 35 um around it is 50% full.
export ECO_SPREAD_TILE    = 5
export ECO_SPREAD_MARKERS = 20
export ECO_SPREAD_FACTOR  = 2.0
export ECO_SPREAD_SITES   = 2

# The nets that the ECO stage changes get their guides from one global route
# after its repairs (flow/eco.tcl): the incremental route did not end on
# run 29's top, and the global route of the same database ended in 19
# minutes with every other net's guides kept (runs/29, section 9).
export ECO_FULL_GLOBAL_ROUTE = 1
