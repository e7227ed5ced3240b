# ============================================================================
# late.mk : late change as an ECO on the routed partition
# ============================================================================
# Included from the Makefile after eco/eco.mk, whose patched RTL copy
# (eco-rtl) it synthesizes. Each stage reruns when the content of its inputs
# changes, the frozen partition's routed files included.

ifndef ECO_RTL_STAMP
include eco/eco.mk
endif

LATE_WORK    ?= $(BUILD)
LATE_FROZEN  ?= $(BUILD)/results/asap7/$(PARTITION)/eco
LATE_CORES   ?= 4
LATE_RESULTS := $(LATE_WORK)/results/asap7/$(PARTITION)/late
LATE_FINAL   := $(LATE_WORK)/results/asap7/$(PARTITION)/late_fix
LATE_STAMPS  := $(LATE_WORK)/stamps
LATE_VIEWS   ?= build/repack/views/late

# The frozen partition is built first unless another routed copy is named
LATE_FROZEN_STAMP ?= $(if $(filter $(BUILD)/results/asap7/$(PARTITION)/eco,$(LATE_FROZEN)),$(PARTITION_ECO_STAMP))

LATE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(CURDIR)/$(CONFIG) \
              WORK_HOME=$(abspath $(LATE_WORK)) \
              NUM_CORES=$(LATE_CORES) \
              DONT_USE_CELLS="$(DONT_USE)" \
              FLOW_VARIANT=late

LATE_VERILOG := $(patsubst rtl/%,$(abspath $(ECO_BUILD))/rtl/%,$(filter rtl/%,$(SYNTH_FILES)))

LATE_INPUTS = LATE_START=$(abspath $(LATE_FROZEN))/6_final.odb \
              LATE_SYNTH=$(abspath $(LATE_RESULTS))/1_synth.odb

# ============================================================================
# Stage inputs
# ============================================================================
LATE_FROZEN_FILES := $(addprefix $(LATE_FROZEN)/,6_final.odb 6_final.sdc)

# The bench patch changes eco-rtl's stamp but not the layout, so the patched
# copy is only required to exist and the RTL patch and sources are hashed here
LATE_SYNTH_HASH := $(call hash,echo '$(DONT_USE)'; cat $(ECO_RTL_PATCH) $(SYNTH_FILES) flow/late_split.tcl; $(CONFIG_SYNTH))
LATE_ECO_HASH   := $(call hash,echo $(LATE_SYNTH_HASH); \
                     for file in $(LATE_FROZEN_FILES); do if [ -f $$file ]; then sha256sum < $$file; else echo missing; fi; done; \
                     cat flow/late_eco.tcl flow/set_rc.tcl flow/sdc/$(PARTITION).sdc; \
                     $(CONFIG_PLACE); $(CONFIG_CTS))
LATE_HASH       := $(call hash,echo $(LATE_ECO_HASH); cat flow/eco_route.tcl; $(CONFIG_ROUTE))

LATE_FIX_PLACE_HASH := $(call hash,echo $(LATE_HASH); cat flow/eco.tcl)
LATE_FIX_HASH       := $(call hash,echo $(LATE_FIX_PLACE_HASH); cat flow/eco_route.tcl)

LATE_SYNTH_STAMP     := $(LATE_STAMPS)/late_synth.$(LATE_SYNTH_HASH)
LATE_ECO_STAMP       := $(LATE_STAMPS)/late_eco.$(LATE_ECO_HASH)
LATE_STAMP           := $(LATE_STAMPS)/late.$(LATE_HASH)
LATE_FIX_PLACE_STAMP := $(LATE_STAMPS)/late_fix_place.$(LATE_FIX_PLACE_HASH)
LATE_FIX_STAMP       := $(LATE_STAMPS)/late_fix.$(LATE_FIX_HASH)

.PHONY: late-synth partition-late partition-late-views partition-late-flat-sta

# ============================================================================
# Patched netlist
# ============================================================================
# The flow's own synthesis of the patched RTL. late_split.tcl first moves the
# logic of the lines that the patch adds into late_change submodules, which
# the hierarchical synthesis maps apart. late_eco.tcl copies that logic from
# the netlist, and sign-off compares the layout with it.
late-synth: $(LATE_SYNTH_STAMP)

$(LATE_SYNTH_STAMP): | $(ECO_RTL_STAMP)
	mkdir -p $(LATE_STAMPS)
	rm -f $(LATE_STAMPS)/late_synth.* $(LATE_STAMPS)/late_eco.* $(LATE_STAMPS)/late.*
	$(LATE_ORFS) VERILOG_FILES="$(LATE_VERILOG)" do-yosys-canonicalize
	LATE_CANONICAL=$(LATE_RESULTS)/1_1_yosys_canonicalize.rtlil LATE_PATCH=$(ECO_RTL_PATCH) \
	  yosys -q -c flow/late_split.tcl
	$(LATE_ORFS) VERILOG_FILES="$(LATE_VERILOG)" do-yosys do-1_synth
	test -s $(LATE_RESULTS)/1_synth.odb
	touch $@

# ============================================================================
# ECO on the routed partition
# ============================================================================
# late_eco.tcl copies the patched logic into the frozen 6_final database,
# places and legalizes the new cells, and repairs them twice on placement
# estimates, legalizing after each round. eco_route.tcl, the top's ECO
# routing step, then routes the changed nets in detail, fills and connects
# the supplies, and ORFS writes the final report and GDS of the variant.
partition-late: $(LATE_FIX_STAMP)

$(LATE_ECO_STAMP): $(LATE_SYNTH_STAMP) $(LATE_FROZEN_STAMP)
	rm -f $(LATE_STAMPS)/late_eco.* $(LATE_STAMPS)/late.*
	rm -f $(LATE_RESULTS)/5_* $(LATE_RESULTS)/6_*
	$(LATE_ORFS) $(LATE_INPUTS) run RUN_SCRIPT=$(CURDIR)/flow/late_eco.tcl RUN_LOG_NAME_STEM=5_4_late_eco
	test -s $(LATE_RESULTS)/5_4_eco_placed.odb
	touch $@

$(LATE_STAMP): $(LATE_ECO_STAMP)
	rm -f $(LATE_STAMPS)/late.*
	$(LATE_ORFS) ECO_SDC=$(abspath $(LATE_FROZEN))/6_final.sdc \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_late_route
	test -s $(LATE_RESULTS)/6_1_fill.odb
	$(LATE_ORFS) do-6_final.sdc do-6_report
	$(LATE_ORFS) do-gds
	test -s $(LATE_RESULTS)/6_final.gds
	touch $@

# Placement estimates leave the change some picoseconds from its routed
# timing, and the last legalization moves cells after the last repair, so
# flow/eco.tcl repairs the routed change once more with its extracted
# parasitics, as partition-eco does, in the variant late_fix.
LATE_FIX_INPUTS = ECO_START=$(abspath $(LATE_RESULTS))/6_final.odb ECO_SPEF=$(abspath $(LATE_RESULTS))/6_final.spef \
                  ECO_SDC=$(abspath $(LATE_RESULTS))/6_final.sdc

$(LATE_FIX_PLACE_STAMP): $(LATE_STAMP)
	rm -f $(LATE_STAMPS)/late_fix_place.* $(LATE_STAMPS)/late_fix.*
	rm -rf $(LATE_FINAL)
	$(LATE_ORFS) FLOW_VARIANT=late_fix $(LATE_FIX_INPUTS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(LATE_FINAL)/5_4_eco_placed.odb
	touch $@

$(LATE_FIX_STAMP): $(LATE_FIX_PLACE_STAMP)
	rm -f $(LATE_STAMPS)/late_fix.*
	$(LATE_ORFS) FLOW_VARIANT=late_fix $(LATE_FIX_INPUTS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route
	test -s $(LATE_FINAL)/6_1_fill.odb
	$(LATE_ORFS) FLOW_VARIANT=late_fix do-6_final.sdc do-6_report
	$(LATE_ORFS) FLOW_VARIANT=late_fix do-gds
	test -s $(LATE_FINAL)/6_final.gds
	touch $@

# ============================================================================
# Views for the top
# ============================================================================
# The top's view step, pointed at the late database and a folder of its own
partition-late-views: $(LATE_FIX_STAMP)
	$(MAKE) --no-print-directory repack-views PARTITION_STAGE=6_final \
	  PARTITION_RESULTS=$(abspath $(LATE_FINAL)) REPACK_VIEWS=$(abspath $(LATE_VIEWS)) \
	  REPACK_CORES=$(LATE_CORES)

# ============================================================================
# Flat timing with the changed partition
# ============================================================================
# flow/flat_sta.tcl on the top's sign-off layout with the late partition's
# netlist and parasitics, reported apart from the frozen partition's run
LATE_FLAT_OUT ?= build/flat_sta/late

partition-late-flat-sta: $(LATE_FIX_STAMP)
	mkdir -p $(LATE_FLAT_OUT)
	FLAT_CORNER=$(CORNER) SIGNOFF_MODE=$(MODE) \
	TOP_NETLIST=$(abspath $(TOP_FINAL)/6_final.v) \
	PARTITION_NETLIST=$(abspath $(LATE_FINAL)/6_final.v) \
	TOP_SPEF=$(abspath $(TOP_FINAL)/6_final.spef) \
	PARTITION_SPEF=$(abspath $(LATE_FINAL)/6_final.spef) \
	FLAT_REPORT=$(abspath $(LATE_FLAT_OUT)/$(CORNER)_$(MODE).rpt) \
	  sta -no_init -exit flow/flat_sta.tcl

# ============================================================================
# Layout checks of the changed partition
# ============================================================================
# The floorplan, clock tree and scan shift checks of the frozen partition, on
# the late_fix database. Their logs and work files stay apart from the frozen
# partition's.
LATE_SCAN_WORK ?= $(LATE_WORK)/scan_shift_late

.PHONY: partition-late-check-floorplan partition-late-check-tree partition-late-scan-shift

partition-late-check-floorplan:
	$(LATE_ORFS) FLOW_VARIANT=late_fix NUM_CORES=1 CHECK_DATABASE=$(abspath $(LATE_FINAL))/6_final.odb \
	  run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

partition-late-check-tree:
	$(MAKE) --no-print-directory check-tree LEVEL=$(PARTITION) \
	  TREE_DATABASE=$(abspath $(LATE_FINAL))/6_final.odb TREE_SPEF=$(abspath $(LATE_FINAL))/6_final.spef

partition-late-scan-shift:
	python3 flow/scan_shift.py --work $(LATE_SCAN_WORK) $(LATE_FINAL)/6_final.odb
