# ============================================================================
# config.mk : ORFS settings of the lane partition
# ============================================================================
FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = lane_partition
export DESIGN_NICKNAME = lane_partition

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/repack_pkg.sv \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/partition/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_DIR)/flow/sdc/lane_partition.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Map at the slow corner. The SRAM has only a typical view, so it joins both corners.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT first, so flops and clock buffers are LVT. SLVT is left out until a path needs it.
export ASAP7_USE_VT ?= LVT RVT

export ABC_CLOCK_PERIOD_IN_PS = 909

# The stock adder map (FAx1, HAxp5) and the speed script left slow-corner paths short.
# An empty adder map with ABC's area script, which maps for delay, closed them.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 1

# Keep every module, so cells can be counted by unit
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline 120.96 x 180.36 um (1.49:1), long side on the west (spine) edge.
# floorplan.tcl derives it from the synthesized area. The width is a multiple
# of 1.728 um, the common multiple of the site and vertical track pitches, so
# a mirrored placement stays on track.
export DIE_AREA  = 0 0 120.96 180.36
export CORE_AREA = 2.16 2.16 118.8 178.2

export FOOTPRINT_TCL       = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl

# Rows stay 2 um clear of the SRAMs on every side
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY = 0.60

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Setup repair keeps 15 ps for extraction after detailed routing, where
# runs 09 and 15 lost 10 to 12 ps. Hold keeps 10 ps: each hold buffer on the
# 1,024 input bits costs 46 ps of the input budget at SS, and a margin of
# 15 ps put a fifth or sixth one on them (run 13, setup -65.9 ps on
# spill_data). Slew is repaired to 5% below the limit, since run 15 left one
# pin 2.8 ps over it after extraction.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN        = 5

export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/global_connect.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export SET_RC_TCL = $(PROJECT_DIR)/flow/set_rc.tcl

# LVT buffers, as the flops are LVT, up to BUFx16f with buffers 100 um
# apart. The tree builder picks its own sink clusters: with clusters fixed at
# 20 sinks within 50 um the latest gated bank ended 28 ps later at SS, and
# clusters of 40 within 150 um left 190 ps of slew on the long leaf nets.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                  -distance_between_buffers 100

# Clock gates are resized to this cell before the tree is built
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_L

# The input bank's gate drives 1,115 registers along the whole west edge, and
# its subtree of three buffer levels set the insertion delay. It is cloned in
# slices of 40 um, so each clone drives a shallower tree.
export CLOCK_GATE_SPAN_UM = 40

# The tree builder's own balance of the gated subtrees left them 100 ps
# apart at SS. post_cts.tcl balances them again from measured arrivals, with
# chains of this cell ahead of the early gates (flow/clock_balance.tcl).
export CLOCK_BALANCE_CELL    = BUFx2_ASAP7_75t_L
export CLOCK_BALANCE_STEP_PS = 25

# The SRAMs are clocked 30 ps ahead of the registers that write them, so that
# their input hold is met without delay cells.
export CLOCK_BALANCE_EARLY = *u_sram/u_macro_clock_leaf 30

# Timing is repaired in post_cts.tcl, after the SRAMs are joined to the tree
# and the SDC is read again with the tree in place
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export PROJECT_SDC_FILE       = $(PROJECT_DIR)/flow/sdc/lane_partition.sdc

# Scan chains are stitched in post_cts.tcl, leaf by leaf of the tree in bands
# of 8 um: 16 chains on clk
export SCAN_STITCH_TCL  = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAIN_SPEC  = clk 0 16
export SCAN_BAND_UM     = 8
export SCAN_CHAIN_LIMIT = 300

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The top reads a typical timing view of the partition beside the slow and
# fast ones; it is written in a session of its own like them.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
