# ============================================================================
# repack.mk : top level targets from RTL to GDS
# ============================================================================
# As for the partition, each stage reruns when the content of its inputs
# changes: its stamp is named after a hash of them and of the stage before.

REPACK_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPACK_PROJECT := $(abspath $(REPACK_DIR)/../..)

REPACK_BUILD      ?= $(REPACK_PROJECT)/build/repack
PARTITION_STAGE   ?= 6_final
REPACK_VIEWS      ?= $(REPACK_BUILD)/views/$(PARTITION_STAGE)
REPACK_CORES      ?= 4
# The partition's sign-off layout is its ECO variant (make partition-eco);
# earlier stages are in its base run
PARTITION_RESULTS ?= $(REPACK_PROJECT)/build/lane_partition/results/asap7/lane_partition/$(if $(filter 6_final,$(PARTITION_STAGE)),eco,base)

# The platform list bars SDF cells, which the scan swap needs, and leaves
# DFFHQx4 (no scan twin) free, so it is set here on the command line.
REPACK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

REPACK_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(REPACK_DIR)/config.mk WORK_HOME=$(REPACK_BUILD) \
  PARTITION_VIEWS=$(REPACK_VIEWS) NUM_CORES=$(REPACK_CORES) \
  DONT_USE_CELLS="$(REPACK_DONT_USE)"

REPACK_RESULTS = $(REPACK_BUILD)/results/asap7/repack/base
REPACK_REPORTS = $(REPACK_BUILD)/reports/asap7/repack/base
REPACK_STAMPS  = $(REPACK_BUILD)/stamps
REPACK_CONFIG  = $(REPACK_DIR)/config.mk

.PHONY: repack-views repack-synth repack-floorplan repack-place repack-cts repack-grt repack-route repack-final repack-eco repack-clean \
        $(addsuffix -stamp,$(addprefix repack-,$(REPACK_STAGES)))

# ============================================================================
# Stage inputs
# ============================================================================
REPACK_SECTION = sed -n '/^\# $(1)$$/,/^\# $(2)$$/p' $(REPACK_CONFIG)
REPACK_LAST    = sed -n '/^\# $(1)$$/,$$p' $(REPACK_CONFIG)

REPACK_RTL := rtl/repack_pkg.sv \
              $(filter-out %/sram_256x64.sv,$(sort $(wildcard rtl/common/*.sv))) \
              $(sort $(wildcard rtl/spine/*.sv)) \
              rtl/repack.sv \
              flow/sdc/repack.sdc \
              flow/repack/synth_names.tcl

REPACK_FLOORPLAN_FILES := $(REPACK_DIR)/floorplan.tcl $(REPACK_DIR)/unit_regions.tcl $(REPACK_DIR)/pins.tcl $(REPACK_DIR)/pdn.tcl \
                          flow/lane_partition/scan_swap.tcl
REPACK_PLACE_FILES     := $(REPACK_DIR)/report_place.tcl $(REPACK_DIR)/partition_inputs.tcl \
                          flow/regions.tcl flow/pre_detail_place.tcl
REPACK_CTS_FILES       := $(REPACK_DIR)/set_rc.tcl flow/pre_cts.tcl flow/clock_balance.tcl flow/scan_stitch.tcl flow/post_cts.tcl
REPACK_ROUTE_FILES     := flow/pin_tracks.tcl flow/pre_global_route.tcl

# The views are hashed with the content of the partition database they come
# from, not its path, so that another checkout finds them current
REPACK_VIEWS_HASH := $(call hash,echo $(PARTITION_STAGE); \
  (sha256sum < $(PARTITION_RESULTS)/$(PARTITION_STAGE).odb) 2>/dev/null || echo missing; \
  cat flow/sdc/lane_partition.sdc $(REPACK_DIR)/strip_tree_path.tcl)
# The partition is a black box to synthesis, and its abstract (outline, pins
# and blockages) shapes the floorplan. Its timing views follow each partition
# run without rebuilding the top's layout; sign-off times the top with the
# views of the partition's final database.
REPACK_SYNTH_HASH := $(call hash,echo '$(REPACK_DONT_USE)' $(REPACK_RTL); \
  cat $(REPACK_RTL); $(call REPACK_SECTION,Sources and constraints,Floorplan))
REPACK_FLOORPLAN_HASH := $(call hash,echo $(REPACK_SYNTH_HASH); cat $(REPACK_FLOORPLAN_FILES); \
  grep -v '^ *#' $(REPACK_VIEWS)/lane_partition.lef 2>/dev/null || echo missing; \
  $(call REPACK_SECTION,Floorplan,Placement))
REPACK_PLACE_HASH := $(call hash,echo $(REPACK_FLOORPLAN_HASH); cat $(REPACK_PLACE_FILES); \
  $(call REPACK_SECTION,Placement,Clock tree))
REPACK_CTS_HASH := $(call hash,echo $(REPACK_PLACE_HASH); cat $(REPACK_CTS_FILES); \
  $(call REPACK_SECTION,Clock tree,Routing))
REPACK_ROUTE_HASH := $(call hash,echo $(REPACK_CTS_HASH); cat $(REPACK_ROUTE_FILES); \
  $(call REPACK_SECTION,Routing,Finishing))
REPACK_FINAL_HASH := $(call hash,echo $(REPACK_ROUTE_HASH); $(call REPACK_LAST,Finishing); \
  cat $(REPACK_DIR)/pre_final_report.tcl; \
  (sha256sum < $(PARTITION_RESULTS)/6_final.gds) 2>/dev/null || echo missing)

REPACK_VIEWS_STAMP     := $(REPACK_VIEWS)/stamp.$(REPACK_VIEWS_HASH)
REPACK_SYNTH_STAMP     := $(REPACK_STAMPS)/synth.$(REPACK_SYNTH_HASH)
REPACK_FLOORPLAN_STAMP := $(REPACK_STAMPS)/floorplan.$(REPACK_FLOORPLAN_HASH)
REPACK_PLACE_STAMP     := $(REPACK_STAMPS)/place.$(REPACK_PLACE_HASH)
REPACK_CTS_STAMP       := $(REPACK_STAMPS)/cts.$(REPACK_CTS_HASH)
REPACK_GRT_STAMP       := $(REPACK_STAMPS)/grt.$(REPACK_ROUTE_HASH)
REPACK_ROUTE_STAMP     := $(REPACK_STAMPS)/route.$(REPACK_ROUTE_HASH)
REPACK_FINAL_STAMP     := $(REPACK_STAMPS)/final.$(REPACK_FINAL_HASH)

# ============================================================================
# Partition views
# ============================================================================
# The abstract and the timing views come from the partition's database of
# PARTITION_STAGE, one corner per session, because with both corners loaded
# the fast view takes the slow clock to output. The top's layout and sign-off
# read the views of 6_final: those of 4_cts gave the partition 53 ps more
# insertion delay at SS (max clock tree path 361 against 308 ps), and a tree
# balanced to them would miss hold on the final views. The early checks take
# 3_place. The SDC drops set_driving_cell, which write_timing_model would otherwise count
# into every arc. A partition with its tree is read with the tree built, so
# that its port budgets count from the tree. A placed one has no tree, and the
# arcs of its unbuffered clock net are dropped (strip_tree_path.tcl).

VIEW_RESULTS = $(REPACK_VIEWS)/$(1)/results/asap7/lane_partition/base

repack-views: $(REPACK_VIEWS_STAMP)

$(REPACK_VIEWS_STAMP):
	rm -rf $(REPACK_VIEWS)
	for corner in slow typical fast; do \
	  mkdir -p $(call VIEW_RESULTS,$$corner) && \
	  cp $(PARTITION_RESULTS)/$(PARTITION_STAGE).odb $(call VIEW_RESULTS,$$corner)/ && \
	  if [ $(PARTITION_STAGE) = 6_final ]; then \
	    cp $(PARTITION_RESULTS)/6_final.spef $(call VIEW_RESULTS,$$corner)/; fi && \
	  if [ $(PARTITION_STAGE) != 3_place ]; then \
	    echo 'set ::clock_tree_built 1' > $(call VIEW_RESULTS,$$corner)/$(PARTITION_STAGE).sdc; fi && \
	  grep -v '^ *set_driving_cell' $(REPACK_PROJECT)/flow/sdc/lane_partition.sdc \
	    >> $(call VIEW_RESULTS,$$corner)/$(PARTITION_STAGE).sdc && \
	  $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	    DESIGN_CONFIG=$(REPACK_PROJECT)/flow/lane_partition/config.mk \
	    WORK_HOME=$(REPACK_VIEWS)/$$corner CORNERS=$$corner ABSTRACT_SOURCE=$(PARTITION_STAGE) \
	    NUM_CORES=$(REPACK_CORES) do-generate_abstract && \
	  if [ $(PARTITION_STAGE) = 3_place ]; then \
	    tclsh $(REPACK_DIR)/strip_tree_path.tcl $(call VIEW_RESULTS,$$corner)/lane_partition_$$corner.lib \
	      $(REPACK_VIEWS)/lane_partition_$$corner.lib; \
	  else \
	    cp $(call VIEW_RESULTS,$$corner)/lane_partition_$$corner.lib $(REPACK_VIEWS)/; fi || exit 1; \
	done
	cp $(call VIEW_RESULTS,slow)/lane_partition.lef $(REPACK_VIEWS)/lane_partition.lef
	touch $@

# ============================================================================
# Stages
# ============================================================================
# ORFS keeps one database per stage under $(REPACK_RESULTS). A stage that runs
# removes its own stamp and every later one first.

repack-synth: $(REPACK_SYNTH_STAMP)

# The floorplan's hash reads the partition's abstract, which make reads when
# it starts. The views are therefore built first, and the stage is made by a
# second make that finds them, so that a first build does not name its
# floorplan after a missing abstract and run it again at the next stage.
REPACK_STAGES := floorplan place cts grt route final eco

$(addprefix repack-,$(REPACK_STAGES)): repack-%: repack-views
	$(MAKE) --no-print-directory repack-$*-stamp

repack-floorplan-stamp: $(REPACK_FLOORPLAN_STAMP)

repack-place-stamp: $(REPACK_PLACE_STAMP)
	@cat $(REPACK_REPORTS)/place_summary.txt

repack-cts-stamp: $(REPACK_CTS_STAMP)

repack-grt-stamp: $(REPACK_GRT_STAMP)

repack-route-stamp: $(REPACK_ROUTE_STAMP)

repack-final-stamp: $(REPACK_FINAL_STAMP)

$(REPACK_SYNTH_STAMP): | $(REPACK_VIEWS_STAMP)
	mkdir -p $(REPACK_STAMPS)
	rm -f $(REPACK_STAMPS)/*
	$(REPACK_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(REPACK_FLOORPLAN_STAMP): $(REPACK_SYNTH_STAMP)
	rm -f $(REPACK_STAMPS)/floorplan.* $(REPACK_STAMPS)/place.* $(REPACK_STAMPS)/cts.* \
	  $(REPACK_STAMPS)/route.* $(REPACK_STAMPS)/final.*
	$(REPACK_ORFS) do-floorplan
	touch $@

$(REPACK_PLACE_STAMP): $(REPACK_FLOORPLAN_STAMP)
	rm -f $(REPACK_STAMPS)/place.* $(REPACK_STAMPS)/cts.* $(REPACK_STAMPS)/route.* $(REPACK_STAMPS)/final.*
	$(REPACK_ORFS) do-place
	rm -f $(REPACK_REPORTS)/place_summary.txt
	$(REPACK_ORFS) run RUN_SCRIPT=$(REPACK_DIR)/report_place.tcl RUN_LOG_NAME_STEM=report_place
	test -s $(REPACK_REPORTS)/place_summary.txt
	touch $@

$(REPACK_CTS_STAMP): $(REPACK_PLACE_STAMP)
	rm -f $(REPACK_STAMPS)/cts.* $(REPACK_STAMPS)/route.* $(REPACK_STAMPS)/final.*
	$(REPACK_ORFS) do-cts
	touch $@

# Global routing has a stamp of its own, so that it is judged before the
# detailed route starts
$(REPACK_GRT_STAMP): $(REPACK_CTS_STAMP)
	rm -f $(REPACK_STAMPS)/grt.* $(REPACK_STAMPS)/route.* $(REPACK_STAMPS)/final.*
	$(REPACK_ORFS) do-5_1_grt
	touch $@

$(REPACK_ROUTE_STAMP): $(REPACK_GRT_STAMP)
	rm -f $(REPACK_STAMPS)/route.* $(REPACK_STAMPS)/final.*
	$(REPACK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(REPACK_FINAL_STAMP): $(REPACK_ROUTE_STAMP)
	rm -f $(REPACK_STAMPS)/final.*
	$(REPACK_ORFS) do-finish
	$(REPACK_ORFS) do-gds
	touch $@

# ============================================================================
# ECO on the routed top
# ============================================================================
# Slew, capacitance and hold repair on the finished database with its
# extracted parasitics, and a new route of the nets that the routed stage's
# DRC report names (flow/eco.tcl), then detailed routing of the changed nets,
# fill and supplies (flow/eco_route.tcl). It runs in a flow variant of its
# own, so the routed stage stays as it was; ORFS's final report and GDS merge
# then run on the variant, whose 6_final files are the top's sign-off layout.
REPACK_ECO_RESULTS = $(REPACK_BUILD)/results/asap7/repack/eco
REPACK_ECO_INPUTS  = ECO_START=$(REPACK_RESULTS)/6_final.odb ECO_SPEF=$(REPACK_RESULTS)/6_final.spef \
  ECO_SDC=$(REPACK_RESULTS)/5_route.sdc ECO_DRC_REPORT=$(REPACK_REPORTS)/5_route_drc.rpt
REPACK_ECO_PLACE_HASH := $(call hash,echo $(REPACK_FINAL_HASH); cat flow/eco.tcl)
REPACK_ECO_HASH       := $(call hash,echo $(REPACK_ECO_PLACE_HASH); cat flow/eco_route.tcl)
REPACK_ECO_PLACE_STAMP := $(REPACK_STAMPS)/eco_place.$(REPACK_ECO_PLACE_HASH)
REPACK_ECO_STAMP       := $(REPACK_STAMPS)/eco.$(REPACK_ECO_HASH)

repack-eco-stamp: $(REPACK_ECO_STAMP)

$(REPACK_ECO_PLACE_STAMP): $(REPACK_FINAL_STAMP)
	rm -f $(REPACK_STAMPS)/eco_place.* $(REPACK_STAMPS)/eco.*
	rm -rf $(REPACK_ECO_RESULTS)
	$(REPACK_ORFS) FLOW_VARIANT=eco $(REPACK_ECO_INPUTS) \
	  run RUN_SCRIPT=$(REPACK_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(REPACK_ECO_RESULTS)/5_4_eco_placed.odb
	touch $@

$(REPACK_ECO_STAMP): $(REPACK_ECO_PLACE_STAMP)
	rm -f $(REPACK_STAMPS)/eco.*
	$(REPACK_ORFS) FLOW_VARIANT=eco $(REPACK_ECO_INPUTS) \
	  run RUN_SCRIPT=$(REPACK_PROJECT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route
	test -s $(REPACK_ECO_RESULTS)/6_1_fill.odb
	$(REPACK_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(REPACK_ORFS) FLOW_VARIANT=eco do-gds
	touch $@

# ============================================================================
# GDS of the top with the partition's late change
# ============================================================================
# The late change keeps the partition's outline and pins, so the top's layout
# stays as it is, and only its GDS takes the late database's layout of the
# partition in place of the frozen one. ORFS's GDS merge runs again on the
# top's 6_final.def with that GDS, in a variant of its own (late_eco, or
# late_base for REPACK_LATE_LAYOUT=base); repack_late.toml judges its
# 6_final.gds. The merge reruns each time it is asked for (under a minute).
REPACK_LATE_LAYOUT  ?= eco
REPACK_LATE_PART_GDS = $(REPACK_PROJECT)/build/lane_partition/results/asap7/lane_partition/late_fix/6_final.gds
REPACK_LATE_SOURCE   = $(REPACK_BUILD)/results/asap7/repack/$(REPACK_LATE_LAYOUT)
REPACK_LATE_RESULTS  = $(REPACK_BUILD)/results/asap7/repack/late_$(REPACK_LATE_LAYOUT)

.PHONY: repack-late-gds
repack-late-gds:
	test -s $(REPACK_LATE_SOURCE)/6_final.def
	test -s $(REPACK_LATE_PART_GDS)
	rm -rf $(REPACK_LATE_RESULTS)
	mkdir -p $(REPACK_LATE_RESULTS) $(REPACK_BUILD)/logs/asap7/repack/late_$(REPACK_LATE_LAYOUT)
	cp $(REPACK_LATE_SOURCE)/6_final.def $(REPACK_LATE_RESULTS)/
	$(REPACK_ORFS) FLOW_VARIANT=late_$(REPACK_LATE_LAYOUT) ADDITIONAL_GDS=$(REPACK_LATE_PART_GDS) do-gds
	test -s $(REPACK_LATE_RESULTS)/6_final.gds

repack-clean:
	rm -rf $(REPACK_BUILD)
