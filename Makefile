# ============================================================================
# Makefile : partition build from RTL to GDS
# ============================================================================
# Each stage reruns when the content of its inputs changes. A stage's stamp is
# named after a hash of its inputs and of the stage before it, so an edit
# reruns that stage and every later one, whatever the file dates say.

SHELL     := /bin/bash
NUM_CORES ?= 4

PARTITION := lane_partition
BUILD     := build/$(PARTITION)
STAMPS    := $(BUILD)/stamps
CONFIG    := flow/$(PARTITION)/config.mk
REPORTS   := $(BUILD)/reports/asap7/$(PARTITION)/base

# The platform sets DONT_USE_CELLS with '=', so only the command line changes
# it. DFFHQx4 is added because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/$(CONFIG) \
         WORK_HOME=$(CURDIR)/$(BUILD) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS="$(DONT_USE)"

# ============================================================================
# Stage inputs
# ============================================================================
# config.mk is split by its ruled section titles, so a placement setting does
# not rerun synthesis.
CONFIG_SYNTH     := sed -n '1,/^\# Floorplan$$/p' $(CONFIG)
CONFIG_FLOORPLAN := sed -n '/^\# Floorplan$$/,/^\# Placement$$/p' $(CONFIG)
CONFIG_PLACE     := sed -n '/^\# Placement$$/,/^\# Clock tree$$/p' $(CONFIG)
CONFIG_CTS       := sed -n '/^\# Clock tree$$/,/^\# Routing$$/p' $(CONFIG)
CONFIG_ROUTE     := sed -n '/^\# Routing$$/,/^\# Views$$/p' $(CONFIG)

SYNTH_FILES := rtl/repack_pkg.sv \
               $(sort $(wildcard rtl/common/*.sv)) \
               $(sort $(wildcard rtl/partition/*.sv)) \
               flow/sdc/$(PARTITION).sdc

FLOORPLAN_FILES := flow/$(PARTITION)/floorplan.tcl \
                   flow/$(PARTITION)/scan_swap.tcl \
                   flow/$(PARTITION)/pdn.tcl

PLACE_FILES := flow/$(PARTITION)/report_place.tcl \
               flow/global_connect.tcl

CTS_FILES := flow/set_rc.tcl \
             flow/regions.tcl \
             flow/pre_cts.tcl \
             flow/clock_balance.tcl \
             flow/scan_stitch.tcl \
             flow/post_cts.tcl

hash = $(firstword $(shell ($(1)) | sha256sum))

SYNTH_HASH     := $(call hash,echo '$(DONT_USE)'; echo $(SYNTH_FILES); cat $(SYNTH_FILES); $(CONFIG_SYNTH))
FLOORPLAN_HASH := $(call hash,echo $(SYNTH_HASH); cat $(FLOORPLAN_FILES); $(CONFIG_FLOORPLAN))
PLACE_HASH     := $(call hash,echo $(FLOORPLAN_HASH); cat $(PLACE_FILES); $(CONFIG_PLACE))
CTS_HASH       := $(call hash,echo $(PLACE_HASH); cat $(CTS_FILES); $(CONFIG_CTS))
ROUTE_HASH     := $(call hash,echo $(CTS_HASH); $(CONFIG_ROUTE))

SYNTH_STAMP     := $(STAMPS)/synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
PLACE_STAMP     := $(STAMPS)/place.$(PLACE_HASH)
CTS_STAMP       := $(STAMPS)/cts.$(CTS_HASH)
ROUTE_STAMP     := $(STAMPS)/route.$(ROUTE_HASH)
FINAL_STAMP     := $(STAMPS)/final.$(ROUTE_HASH)

# ============================================================================
# Stages
# ============================================================================
.PHONY: synth floorplan place cts route final

synth: $(SYNTH_STAMP)

floorplan: $(FLOORPLAN_STAMP)

place: $(PLACE_STAMP)
	@cat $(REPORTS)/place_summary.txt

cts: $(CTS_STAMP)

route: $(ROUTE_STAMP)

final: $(FINAL_STAMP)

# A stage that runs removes its own stamp and every later one first, so that
# an old stamp can't match again after its database was overwritten.
$(SYNTH_STAMP):
	mkdir -p $(STAMPS)
	rm -f $(STAMPS)/*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -f $(STAMPS)/floorplan.* $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/route.* $(STAMPS)/final.*
	$(ORFS) do-floorplan
	touch $@

$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(STAMPS)/place.* $(STAMPS)/cts.* $(STAMPS)/route.* $(STAMPS)/final.*
	$(ORFS) do-place
	rm -f $(REPORTS)/place_summary.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(PARTITION)/report_place.tcl RUN_LOG_NAME_STEM=report_place
	test -s $(REPORTS)/place_summary.txt
	touch $@

$(CTS_STAMP): $(PLACE_STAMP)
	rm -f $(STAMPS)/cts.* $(STAMPS)/route.* $(STAMPS)/final.*
	$(ORFS) do-cts
	touch $@

$(ROUTE_STAMP): $(CTS_STAMP)
	rm -f $(STAMPS)/route.* $(STAMPS)/final.*
	$(ORFS) do-route
	touch $@

$(FINAL_STAMP): $(ROUTE_STAMP)
	rm -f $(STAMPS)/final.*
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# ============================================================================
# ECO on the routed partition
# ============================================================================
# The last few violations that sign-off finds after extraction are repaired
# on the routed database in a flow variant of its own (flow/eco.tcl and
# flow/eco_route.tcl, as at the top), which the sign-off layout is.
.PHONY: partition-eco

PARTITION_BASE        := $(BUILD)/results/asap7/$(PARTITION)/base
PARTITION_ECO_RESULTS := $(BUILD)/results/asap7/$(PARTITION)/eco
PARTITION_ECO_INPUTS  = ECO_START=$(CURDIR)/$(PARTITION_BASE)/6_final.odb ECO_SPEF=$(CURDIR)/$(PARTITION_BASE)/6_final.spef \
                        ECO_SDC=$(CURDIR)/$(PARTITION_BASE)/5_route.sdc ECO_DRC_REPORT=$(CURDIR)/$(REPORTS)/5_route_drc.rpt

PARTITION_ECO_PLACE_HASH  := $(call hash,echo $(ROUTE_HASH); cat flow/eco.tcl)
PARTITION_ECO_HASH        := $(call hash,echo $(PARTITION_ECO_PLACE_HASH); cat flow/eco_route.tcl)
PARTITION_ECO_PLACE_STAMP := $(STAMPS)/eco_place.$(PARTITION_ECO_PLACE_HASH)
PARTITION_ECO_STAMP       := $(STAMPS)/eco.$(PARTITION_ECO_HASH)

partition-eco: $(PARTITION_ECO_STAMP)

$(PARTITION_ECO_PLACE_STAMP): $(FINAL_STAMP)
	rm -f $(STAMPS)/eco_place.* $(STAMPS)/eco.*
	rm -rf $(PARTITION_ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=eco $(PARTITION_ECO_INPUTS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(PARTITION_ECO_RESULTS)/5_4_eco_placed.odb
	touch $@

$(PARTITION_ECO_STAMP): $(PARTITION_ECO_PLACE_STAMP)
	rm -f $(STAMPS)/eco.*
	$(ORFS) FLOW_VARIANT=eco $(PARTITION_ECO_INPUTS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route
	test -s $(PARTITION_ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	touch $@

# ============================================================================
# Proofs
# ============================================================================
# The read and pass rules of the partition ports leave the second write queue
# entry empty (tests/formal/write_queue_second.sby). The same proof without
# the read rule must fail, which shows the property can fail.
#
# Two spine proofs follow, each with a task that must fail on its own check.
# The ingress never loads a first beat while A1 is busy (first_load.sby), and
# the allocator's issue mask is clear whenever its reload machine is idle
# (issued.sby).
.PHONY: formal

formal:
	rm -rf build/formal
	mkdir -p build/formal
	cd tests/formal && sby -f -d $(CURDIR)/build/formal/rule write_queue_second.sby rule > $(CURDIR)/build/formal/rule.log
	grep -q 'DONE (PASS' build/formal/rule.log
	cd tests/formal && ! sby -f -d $(CURDIR)/build/formal/any_read write_queue_second.sby any_read > $(CURDIR)/build/formal/any_read.log
	grep -q 'failed assertion' build/formal/any_read.log
	cd tests/formal && sby -f -d $(CURDIR)/build/formal/first_load_ingress first_load.sby ingress > $(CURDIR)/build/formal/first_load_ingress.log
	grep -q 'DONE (PASS' build/formal/first_load_ingress.log
	cd tests/formal && ! sby -f -d $(CURDIR)/build/formal/first_load_no_hold first_load.sby no_hold > $(CURDIR)/build/formal/first_load_no_hold.log
	grep -q 'failed assertion .* at first_load_check.sv' build/formal/first_load_no_hold.log
	grep -q 'DONE (FAIL' build/formal/first_load_no_hold.log
	cd tests/formal && sby -f -d $(CURDIR)/build/formal/issued_idle issued.sby idle > $(CURDIR)/build/formal/issued_idle.log
	grep -q 'DONE (PASS' build/formal/issued_idle.log
	cd tests/formal && ! sby -f -d $(CURDIR)/build/formal/issued_wrong_state issued.sby wrong_state > $(CURDIR)/build/formal/issued_wrong_state.log
	grep -q 'failed assertion .* at issued_check.sv' build/formal/issued_wrong_state.log
	grep -q 'DONE (FAIL' build/formal/issued_wrong_state.log

# ============================================================================
# Placed database checks
# ============================================================================
# check_place.tcl prints each finding; OpenSTA reports a constraint that
# matches nothing only as a "not found" warning, so the log is searched too.
.PHONY: check-place

check-place: $(PLACE_STAMP)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place CHECK_STAGE=3_place
	! grep -E "\[WARNING STA-[0-9]+\] .*'[^']*' not found" $(BUILD)/logs/asap7/$(PARTITION)/base/check_place.log

# ============================================================================
# Floorplan check and layout picture
# ============================================================================
# LEVEL names the design (lane_partition or repack). The check runs through
# ORFS, so it sees the level's own flow settings, and reads the placed
# database, which the level's place target builds. The picture is drawn by
# the OpenROAD GUI on Qt's offscreen platform, so it needs no X display.

LEVEL          ?= lane_partition
LEVEL_BUILD    := build/$(LEVEL)
LEVEL_RESULTS  := $(LEVEL_BUILD)/results/asap7/$(LEVEL)/base
# A level's sign-off layout (6_final) is the top's ECO variant (repack-eco,
# flow/eco.tcl) and the partition's base run; earlier stages are in base.
LEVEL_FINAL    := $(LEVEL_BUILD)/results/asap7/$(LEVEL)/eco
stage_results   = $(if $(filter 6_final,$(1)),$(LEVEL_FINAL),$(LEVEL_RESULTS))
CHECK_STAGE    ?= 3_place
CHECK_DATABASE ?= $(call stage_results,$(CHECK_STAGE))/$(CHECK_STAGE).odb

.PHONY: check-floorplan picture

check-floorplan:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
	  WORK_HOME=$(abspath $(LEVEL_BUILD)) NUM_CORES=1 \
	  CHECK_DATABASE=$(abspath $(CHECK_DATABASE)) \
	  run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

PICTURE_STAGE    ?= 3_place
PICTURE_DATABASE ?= $(call stage_results,$(PICTURE_STAGE))/$(PICTURE_STAGE).odb
PICTURE_FILE     ?= doc/images/$(LEVEL)_$(lastword $(subst _, ,$(PICTURE_STAGE))).png
PICTURE_PIXELS   ?= 800

picture:
	QT_QPA_PLATFORM=offscreen \
	PICTURE_DATABASE=$(abspath $(PICTURE_DATABASE)) \
	PICTURE_FILE=$(abspath $(PICTURE_FILE)) PICTURE_PIXELS=$(PICTURE_PIXELS) \
	  openroad -gui -exit -no_init -no_splash -threads 1 flow/layout_picture.tcl

# Cell pins per um2 in 10 um bins and beside the partitions' spine edges, a
# report for judging a placement's routability (flow/pin_density.tcl)
DENSITY_STAGE    ?= 3_place
DENSITY_DATABASE ?= $(call stage_results,$(DENSITY_STAGE))/$(DENSITY_STAGE).odb

.PHONY: pin-density

pin-density:
	DENSITY_DATABASE=$(abspath $(DENSITY_DATABASE)) \
	  openroad -exit -no_init -no_splash -threads 1 flow/pin_density.tcl

# ============================================================================
# Scan shift simulation
# ============================================================================
# The top loads the partition's own netlist for each partition instance, so
# the partition chains are shifted through the top ports as well.
SCAN_STAGE     ?= 6_final
SCAN_DATABASE  ?= $(call stage_results,$(SCAN_STAGE))/$(SCAN_STAGE).odb
SCAN_PARTITION ?= $(PARTITION_RESULTS)/$(PARTITION_STAGE).odb
SCAN_MACROS     = $(if $(filter repack,$(LEVEL)),--macro lane_partition=$(SCAN_PARTITION))

.PHONY: scan-shift

scan-shift:
	python3 flow/scan_shift.py --work $(LEVEL_BUILD)/scan_shift $(SCAN_MACROS) $(SCAN_DATABASE)

# ============================================================================
# Flat timing and clock tree check
# ============================================================================
# Neither target builds a stage, so CORNER and MODE never reach an ORFS call.
# check-tree loads one corner a session, as sign-off does, and runs once for
# each corner of TREE_CORNERS (or TREE_CORNER alone). check_tree.tcl judges
# insertion at slow, skew at slow and fast, and clock pin slew at typical.
CORNER        ?= slow
MODE          ?= func
TREE_STAGE    ?= 6_final
TREE_CORNERS  ?= $(or $(TREE_CORNER),slow fast typical)
TREE_DATABASE ?= $(abspath $(call stage_results,$(TREE_STAGE))/$(TREE_STAGE).odb)
TREE_SPEF     ?= $(if $(filter 6_final,$(TREE_STAGE)),$(abspath $(LEVEL_FINAL)/6_final.spef))
PARTITION_FINAL := build/lane_partition/results/asap7/lane_partition/eco
TOP_FINAL       := build/repack/results/asap7/repack/eco

.PHONY: flat-sta check-tree

flat-sta:
	mkdir -p build/flat_sta
	FLAT_CORNER=$(CORNER) SIGNOFF_MODE=$(MODE) \
	TOP_NETLIST=$(abspath $(TOP_FINAL)/6_final.v) \
	PARTITION_NETLIST=$(abspath $(PARTITION_FINAL)/6_final.v) \
	TOP_SPEF=$(abspath $(TOP_FINAL)/6_final.spef) \
	PARTITION_SPEF=$(abspath $(PARTITION_FINAL)/6_final.spef) \
	FLAT_REPORT=$(abspath build/flat_sta/$(CORNER)_$(MODE).rpt) \
	  sta -no_init -exit flow/flat_sta.tcl

check-tree:
	@test -n "$(strip $(TREE_CORNERS))" || { echo "check-tree: no corner in TREE_CORNERS"; exit 1; }
	failed=0; \
	for corner in $(TREE_CORNERS); do \
	  TREE_DATABASE=$(TREE_DATABASE) TREE_SPEF=$(TREE_SPEF) \
	  TREE_CORNER=$$corner SIGNOFF_MODE=$(MODE) PARTITION_VIEWS=$(REPACK_VIEWS) \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/check_tree.tcl || failed=1; \
	done; \
	test $$failed -eq 0

# ============================================================================
# Four-state reset check and RTL coverage
# ============================================================================
# Icarus fires the always_comb asserts on zero-delay glitches, so the
# four-state run is built without assertions. Verilator runs them in the bench.
XCHECK_BUILD ?= build/xcheck

.PHONY: xcheck coverage

xcheck:
	mkdir -p $(XCHECK_BUILD)
	iverilog -g2012 -gno-assertions -s xcheck_tb -o $(XCHECK_BUILD)/xcheck.vvp \
	  rtl/repack_pkg.sv rtl/common/*.sv rtl/partition/*.sv rtl/spine/*.sv rtl/repack.sv sim/*.sv \
	  > $(XCHECK_BUILD)/compile.log 2>&1 || (cat $(XCHECK_BUILD)/compile.log; false)
	vvp -n $(XCHECK_BUILD)/xcheck.vvp | tee $(XCHECK_BUILD)/xcheck.log
	grep -q '^XCHECK PASS' $(XCHECK_BUILD)/xcheck.log

coverage:
	COVERAGE_JOBS=$(NUM_CORES) tb/coverage.sh

# ============================================================================
# Whole sign-off
# ============================================================================
# Both levels to GDS, the sign-off command on each, then the project's own
# checks of what the command does not measure, on both levels and on the late
# change's database. Each step runs even when an earlier check fails, and the
# target fails if any did.
SIGNOFF_OUT ?= build/signoff

.PHONY: signoff

signoff:
	$(MAKE) partition-eco NUM_CORES=$(NUM_CORES)
	$(MAKE) repack-eco REPACK_CORES=$(NUM_CORES)
	$(MAKE) repack-views PARTITION_STAGE=6_final REPACK_CORES=$(NUM_CORES)
	$(MAKE) partition-late-views LATE_CORES=$(NUM_CORES)
	$(MAKE) repack-late-gds REPACK_CORES=$(NUM_CORES)
	failed=0; \
	signoff run signoff/lane_partition.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/lane_partition || failed=1; \
	signoff run signoff/repack.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/repack || failed=1; \
	signoff run signoff/lane_partition_eco.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/lane_partition_eco || failed=1; \
	signoff run signoff/repack_late.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT)/repack_late || failed=1; \
	for corner in slow fast; do for mode in func shift; do \
	  $(MAKE) flat-sta CORNER=$$corner MODE=$$mode || failed=1; \
	  $(MAKE) partition-late-flat-sta CORNER=$$corner MODE=$$mode || failed=1; done; done; \
	for level in lane_partition repack; do \
	  $(MAKE) check-floorplan LEVEL=$$level CHECK_STAGE=6_final || failed=1; \
	  $(MAKE) check-tree LEVEL=$$level PARTITION_STAGE=6_final TREE_CORNERS="slow fast typical" || failed=1; \
	  $(MAKE) scan-shift LEVEL=$$level PARTITION_STAGE=6_final || failed=1; done; \
	$(MAKE) partition-late-check-floorplan || failed=1; \
	$(MAKE) partition-late-check-tree TREE_CORNERS="slow fast typical" || failed=1; \
	$(MAKE) partition-late-scan-shift || failed=1; \
	$(MAKE) xcheck || failed=1; \
	$(MAKE) coverage || failed=1; \
	test $$failed -eq 0

# ============================================================================
# Protocol models and directed cases
# ============================================================================
include model/model.mk
include flow/repack/repack.mk
include flow/handoff.mk
include eco/eco.mk
include flow/late.mk
