# ============================================================================
# repack.mk : top level targets through placement
# ============================================================================
REPACK_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPACK_PROJECT := $(abspath $(REPACK_DIR)/../..)

REPACK_BUILD      ?= $(REPACK_PROJECT)/build/repack
REPACK_VIEWS      ?= $(REPACK_BUILD)/views
REPACK_CORES      ?= 4
PARTITION_RESULTS ?= $(REPACK_PROJECT)/build/lane_partition/results/asap7/lane_partition/base

# The platform list bars SDF cells, which the scan swap needs, and leaves
# DFFHQx4 (no scan twin) free, so it is set here on the command line.
REPACK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

REPACK_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(REPACK_DIR)/config.mk WORK_HOME=$(REPACK_BUILD) \
  PARTITION_VIEWS=$(REPACK_VIEWS) NUM_CORES=$(REPACK_CORES) \
  DONT_USE_CELLS="$(REPACK_DONT_USE)"

REPACK_RESULTS = $(REPACK_BUILD)/results/asap7/repack/base
REPACK_REPORTS = $(REPACK_BUILD)/reports/asap7/repack/base

.PHONY: repack-views repack-synth repack-floorplan repack-place repack-clean

# ============================================================================
# Partition views
# ============================================================================
# The abstract and the timing view come from the placed partition, one corner
# per session, because with both corners loaded the fast view takes the slow
# clock to output. The SDC drops set_driving_cell, which write_timing_model
# would otherwise count into every arc. The partition has no clock tree yet,
# so the clock tree arcs of its clk pin are dropped (strip_tree_path.tcl).

REPACK_VIEW_FILES = $(REPACK_VIEWS)/lane_partition.lef \
                    $(REPACK_VIEWS)/lane_partition_slow.lib \
                    $(REPACK_VIEWS)/lane_partition_typical.lib \
                    $(REPACK_VIEWS)/lane_partition_fast.lib

repack-views: $(REPACK_VIEW_FILES)

$(REPACK_VIEWS)/lane_partition_%.lib: $(PARTITION_RESULTS)/3_place.odb \
    $(REPACK_PROJECT)/flow/sdc/lane_partition.sdc $(REPACK_DIR)/strip_tree_path.tcl
	rm -rf $(REPACK_VIEWS)/$*
	mkdir -p $(REPACK_VIEWS)/$*/results/asap7/lane_partition/base
	cp $(PARTITION_RESULTS)/3_place.odb $(REPACK_VIEWS)/$*/results/asap7/lane_partition/base/
	grep -v '^ *set_driving_cell' $(REPACK_PROJECT)/flow/sdc/lane_partition.sdc \
	  > $(REPACK_VIEWS)/$*/results/asap7/lane_partition/base/3_place.sdc
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(REPACK_PROJECT)/flow/lane_partition/config.mk \
	  WORK_HOME=$(REPACK_VIEWS)/$* CORNERS=$* ABSTRACT_SOURCE=3_place \
	  NUM_CORES=$(REPACK_CORES) do-generate_abstract
	tclsh $(REPACK_DIR)/strip_tree_path.tcl \
	  $(REPACK_VIEWS)/$*/results/asap7/lane_partition/base/lane_partition_$*.lib $@
	cp $(REPACK_VIEWS)/$*/results/asap7/lane_partition/base/lane_partition.lef \
	  $(REPACK_VIEWS)/lane_partition_$*.lef

$(REPACK_VIEWS)/lane_partition.lef: $(REPACK_VIEWS)/lane_partition_slow.lib
	cp $(REPACK_VIEWS)/lane_partition_slow.lef $@

# ============================================================================
# Synthesis, floorplan and placement
# ============================================================================
# ORFS keeps one database per stage under $(REPACK_RESULTS). Each target is
# one ORFS call, because every call checks the RTL dates again and an RTL
# edit between calls would rerun synthesis in the middle of a build.

repack-synth: $(REPACK_VIEW_FILES)
	$(REPACK_ORFS) synth

repack-floorplan: $(REPACK_VIEW_FILES)
	$(REPACK_ORFS) floorplan

repack-place: $(REPACK_VIEW_FILES)
	$(REPACK_ORFS) place
	$(REPACK_ORFS) run RUN_SCRIPT=$(REPACK_DIR)/report_place.tcl RUN_LOG_NAME_STEM=report_place
	@cat $(REPACK_REPORTS)/place_summary.txt

repack-clean:
	rm -rf $(REPACK_BUILD)
