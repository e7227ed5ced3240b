# ============================================================================
# handoff.mk : hand-off views of both levels
# ============================================================================
# HANDOFF_VARIANT selects the layouts: frozen (the partition's sign-off layout,
# the ECO variant of its base run, and the top's sign-off layout) or eco (the
# partition after the late change and the top built on it). The eco variant
# also hands off the frozen partition.

HANDOFF_VARIANT ?= frozen
HANDOFF_DIR     ?= build/handoff
HANDOFF_CORES   ?= 4

HANDOFF_WORK  = $(HANDOFF_DIR)/work
HANDOFF_SDC   = flow/sdc
HANDOFF_PLACE = build/lane_partition/results/asap7/lane_partition

ifeq ($(HANDOFF_VARIANT),frozen)
HANDOFF_PARTITIONS    := lane_partition
HANDOFF_TOP_RESULTS   ?= build/repack/results/asap7/repack/eco
HANDOFF_TOP_VIEWS     ?= build/repack/views/6_final
HANDOFF_RUN           ?= run 12
else ifeq ($(HANDOFF_VARIANT),eco)
HANDOFF_PARTITIONS    := lane_partition lane_partition_eco
HANDOFF_TOP_RESULTS   ?= build/repack/results/asap7/repack/late
HANDOFF_TOP_VIEWS     ?= build/repack/views/late
HANDOFF_RUN           ?= the top on the late change
else
$(error HANDOFF_VARIANT must be frozen or eco, not '$(HANDOFF_VARIANT)')
endif

# Each partition's layout and the views that the top was built on
HANDOFF_RESULTS_lane_partition     ?= $(HANDOFF_PLACE)/eco
HANDOFF_VIEWS_lane_partition       ?= build/repack/views/6_final
HANDOFF_RESULTS_lane_partition_eco ?= $(HANDOFF_PLACE)/late_fix
HANDOFF_VIEWS_lane_partition_eco   ?= build/repack/views/late

.PHONY: handoff handoff-check port-budgets

# ============================================================================
# Inputs
# ============================================================================
# The inputs are hashed only when a hand-off target is asked for, because
# the top's files alone are about 1 GB.
HANDOFF_GOALS := $(filter handoff handoff-check port-budgets,$(MAKECMDGOALS))

HANDOFF_PARTITION_INPUTS = $(HANDOFF_RESULTS_$(1))/6_final.odb \
                           $(HANDOFF_RESULTS_$(1))/6_final.gds \
                           $(HANDOFF_RESULTS_$(1))/6_final.v \
                           $(HANDOFF_RESULTS_$(1))/6_final.spef \
                           $(HANDOFF_VIEWS_$(1))/lane_partition.lef \
                           $(HANDOFF_VIEWS_$(1))/lane_partition_slow.lib \
                           $(HANDOFF_VIEWS_$(1))/lane_partition_typical.lib \
                           $(HANDOFF_VIEWS_$(1))/lane_partition_fast.lib \
                           $(HANDOFF_SDC)/lane_partition.sdc

HANDOFF_TOP_INPUTS = $(HANDOFF_TOP_RESULTS)/6_final.odb \
                     $(HANDOFF_TOP_RESULTS)/6_final.gds \
                     $(HANDOFF_TOP_RESULTS)/6_final.v \
                     $(HANDOFF_TOP_RESULTS)/6_final.spef \
                     $(HANDOFF_TOP_VIEWS)/lane_partition.lef \
                     $(HANDOFF_TOP_VIEWS)/lane_partition_slow.lib \
                     $(HANDOFF_TOP_VIEWS)/lane_partition_typical.lib \
                     $(HANDOFF_TOP_VIEWS)/lane_partition_fast.lib \
                     $(HANDOFF_SDC)/repack.sdc flow/repack/config.mk

HANDOFF_BUDGET_INPUTS = $(HANDOFF_TOP_RESULTS)/6_final.v \
                        $(HANDOFF_TOP_RESULTS)/6_final.spef \
                        $(HANDOFF_TOP_VIEWS)/lane_partition_slow.lib \
                        $(HANDOFF_RESULTS_$(lastword $(HANDOFF_PARTITIONS)))/6_final.v \
                        $(HANDOFF_RESULTS_$(lastword $(HANDOFF_PARTITIONS)))/6_final.spef \
                        $(HANDOFF_SDC)/repack.sdc $(HANDOFF_SDC)/lane_partition.sdc

HANDOFF_HASH    = (echo $(1); sha256sum $(1) 2>&1; cat flow/handoff.mk $(2)) | sha256sum
HANDOFF_CONTENT = $(firstword $(shell $(call HANDOFF_HASH,$(1),$(2))))

ifneq ($(HANDOFF_GOALS),)

$(foreach level,$(HANDOFF_PARTITIONS),\
  $(eval HANDOFF_HASHED_$(level) := $(call HANDOFF_PARTITION_INPUTS,$(level))))
HANDOFF_HASHED_repack  := $(HANDOFF_TOP_INPUTS)
HANDOFF_HASHED_budgets := $(HANDOFF_BUDGET_INPUTS)
HANDOFF_SCRIPT_budgets := flow/port_budgets.tcl

$(foreach level,$(HANDOFF_PARTITIONS),\
  $(eval HANDOFF_STAMP_$(level) := $(HANDOFF_DIR)/$(level)/stamp.$(call HANDOFF_CONTENT,$(HANDOFF_HASHED_$(level)))))
HANDOFF_STAMP_repack  := $(HANDOFF_DIR)/repack/stamp.$(call HANDOFF_CONTENT,$(HANDOFF_HASHED_repack))
HANDOFF_STAMP_budgets := $(HANDOFF_DIR)/port_budgets/stamp.$(call HANDOFF_CONTENT,$(HANDOFF_HASHED_budgets),$(HANDOFF_SCRIPT_budgets))

# A missing input stops the target with its name and the make target that builds it
HANDOFF_MISSING = for file in $(1); do \
  [ -s $$file ] || { echo "handoff: missing $$file, built by $(2)"; missing=1; }; done;

HANDOFF_REQUIRE = missing=0; $(call HANDOFF_MISSING,$(1),$(2)) test $$missing -eq 0

# ============================================================================
# Mode constraints
# ============================================================================
# One OpenROAD session per mode writes the constraints as read on the final
# database, so the hand-off SDC needs neither SIGNOFF_MODE nor the sign-off
# procedures that the source SDC sources. The register nearest the mean clock
# arrival is picked without wire parasitics, which moves only the reference
# pin, not a budget.

# $(1) design, $(2) config, $(3) results folder, $(4) output folder, $(5) views
define HANDOFF_MODE_SDC
for mode in func shift; do \
  work=$(abspath $(HANDOFF_WORK))/$(notdir $(4))/sdc_$$mode; \
  results=$$work/results/asap7/$(1)/base; \
  rm -rf $$work && mkdir -p $$results && \
  ln -s $(abspath $(3))/6_final.odb $$results/6_final.odb && \
  { echo 'set ::clock_tree_built 1'; cat $(HANDOFF_SDC)/$(1).sdc; } > $$results/6_final.sdc && \
  SIGNOFF_MODE=$$mode HANDOFF_SDC_FILE=$(abspath $(4))/$(1)_$$mode.sdc \
  $(MAKE) -C $(FLOW_HOME) --no-print-directory \
    DESIGN_CONFIG=$(CURDIR)/$(2) WORK_HOME=$$work NUM_CORES=$(HANDOFF_CORES) \
    $(if $(5),PARTITION_VIEWS=$(abspath $(5))) \
    run RUN_SCRIPT=$(abspath $(HANDOFF_WORK))/write_sdc.tcl RUN_LOG_NAME_STEM=write_sdc && \
  test -s $(4)/$(1)_$$mode.sdc || exit 1; \
  printf '%s\t%s\n' $(notdir $(4))/$(1)_$$mode.sdc \
    "$(3)/6_final.odb, $(HANDOFF_SDC)/$(1).sdc in $$mode (sha256 $$(sha256sum $(HANDOFF_SDC)/$(1).sdc | cut -c 1-12)), log $(HANDOFF_WORK)/$(notdir $(4))/sdc_$$mode/logs/asap7/$(1)/base/write_sdc.log" \
    >> $(4)/sources.tsv; \
done
endef

$(HANDOFF_WORK)/write_sdc.tcl: flow/handoff.mk
	mkdir -p $(@D)
	printf '%s\n' \
	  'source $$::env(SCRIPTS_DIR)/load.tcl' \
	  'load_design 6_final.odb 6_final.sdc' \
	  'write_sdc -no_timestamp $$::env(HANDOFF_SDC_FILE)' > $@

# ============================================================================
# Partitions
# ============================================================================
# The abstract and the timing views are those of the partition run that the
# top was built and timed on (make repack-views). The flow extracts at one RC
# corner, since the kit has one set of extraction rules, so each level has
# one SPEF.

# $(1) partition level name
define HANDOFF_PARTITION_RULE
$$(HANDOFF_STAMP_$(1)): | $(HANDOFF_WORK)/write_sdc.tcl
	$$(call HANDOFF_REQUIRE,$$(call HANDOFF_PARTITION_INPUTS,$(1)),the partition's flow and make repack-views)
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(HANDOFF_RESULTS_$(1))/6_final.gds  $(HANDOFF_DIR)/$(1)/lane_partition.gds
	cp $(HANDOFF_RESULTS_$(1))/6_final.v    $(HANDOFF_DIR)/$(1)/lane_partition.v
	cp $(HANDOFF_RESULTS_$(1))/6_final.spef $(HANDOFF_DIR)/$(1)/lane_partition.spef
	cp $(HANDOFF_VIEWS_$(1))/lane_partition.lef $(HANDOFF_DIR)/$(1)/lane_partition.lef
	for corner in slow typical fast; do \
	  cp $(HANDOFF_VIEWS_$(1))/lane_partition_$$$$corner.lib $(HANDOFF_DIR)/$(1)/ || exit 1; \
	  printf '%s\t%s\n' $(1)/lane_partition_$$$$corner.lib \
	    "$(HANDOFF_RESULTS_$(1))/6_final.odb, log $(HANDOFF_VIEWS_$(1))/$$$$corner/logs/asap7/lane_partition/base/generate_abstract.log" \
	    >> $(HANDOFF_DIR)/$(1)/sources.tsv; \
	done
	printf '%s\t%s\n' \
	  $(1)/lane_partition.gds  $(HANDOFF_RESULTS_$(1))/6_final.gds \
	  $(1)/lane_partition.v    $(HANDOFF_RESULTS_$(1))/6_final.v \
	  $(1)/lane_partition.spef $(HANDOFF_RESULTS_$(1))/6_final.spef \
	  $(1)/lane_partition.lef  "$(HANDOFF_RESULTS_$(1))/6_final.odb, log $(HANDOFF_VIEWS_$(1))/slow/logs/asap7/lane_partition/base/generate_abstract.log" \
	  >> $(HANDOFF_DIR)/$(1)/sources.tsv
	$$(call HANDOFF_MODE_SDC,lane_partition,flow/lane_partition/config.mk,$(HANDOFF_RESULTS_$(1)),$(HANDOFF_DIR)/$(1))
	touch $$@
endef

$(foreach level,$(HANDOFF_PARTITIONS),$(eval $(call HANDOFF_PARTITION_RULE,$(level))))

# ============================================================================
# Top level
# ============================================================================
# The top's abstract and timing views are written as the partition's are,
# one corner per session and from an SDC without set_driving_cell. The
# typical corner is not among the top's flow corners, so its libraries are
# named here.
HANDOFF_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                       $(abspath $(HANDOFF_TOP_VIEWS))/lane_partition_typical.lib

$(HANDOFF_STAMP_repack): | $(HANDOFF_WORK)/write_sdc.tcl
	$(call HANDOFF_REQUIRE,$(HANDOFF_TOP_INPUTS),the top's flow and make repack-views)
	rm -rf $(HANDOFF_DIR)/repack
	mkdir -p $(HANDOFF_DIR)/repack
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds  $(HANDOFF_DIR)/repack/repack.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v    $(HANDOFF_DIR)/repack/repack.v
	cp $(HANDOFF_TOP_RESULTS)/6_final.spef $(HANDOFF_DIR)/repack/repack.spef
	printf '%s\t%s\n' \
	  repack/repack.gds  $(HANDOFF_TOP_RESULTS)/6_final.gds \
	  repack/repack.v    $(HANDOFF_TOP_RESULTS)/6_final.v \
	  repack/repack.spef $(HANDOFF_TOP_RESULTS)/6_final.spef \
	  >> $(HANDOFF_DIR)/repack/sources.tsv

	for corner in slow typical fast; do \
	  work=$(abspath $(HANDOFF_WORK))/repack/$$corner; \
	  results=$$work/results/asap7/repack/base; \
	  rm -rf $$work && mkdir -p $$results && \
	  ln -s $(abspath $(HANDOFF_TOP_RESULTS))/6_final.odb $$results/6_final.odb && \
	  ln -s $(abspath $(HANDOFF_TOP_RESULTS))/6_final.spef $$results/6_final.spef && \
	  { echo 'set ::clock_tree_built 1'; grep -v '^ *set_driving_cell' $(HANDOFF_SDC)/repack.sdc; } \
	    > $$results/6_final.sdc && \
	  $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	    DESIGN_CONFIG=$(CURDIR)/flow/repack/config.mk WORK_HOME=$$work \
	    PARTITION_VIEWS=$(abspath $(HANDOFF_TOP_VIEWS)) NUM_CORES=$(HANDOFF_CORES) \
	    CORNERS=$$corner ABSTRACT_SOURCE=6_final 'TYPICAL_LIB_FILES=$(HANDOFF_TYPICAL_LIBS)' \
	    do-generate_abstract && \
	  cp $$results/repack_$$corner.lib $(HANDOFF_DIR)/repack/ || exit 1; \
	  printf '%s\t%s\n' repack/repack_$$corner.lib \
	    "$(HANDOFF_TOP_RESULTS)/6_final.odb, log $(HANDOFF_WORK)/repack/$$corner/logs/asap7/repack/base/generate_abstract.log" \
	    >> $(HANDOFF_DIR)/repack/sources.tsv; \
	done
	cp $(HANDOFF_WORK)/repack/slow/results/asap7/repack/base/repack.lef $(HANDOFF_DIR)/repack/repack.lef
	printf '%s\t%s\n' repack/repack.lef \
	  "$(HANDOFF_TOP_RESULTS)/6_final.odb, log $(HANDOFF_WORK)/repack/slow/logs/asap7/repack/base/generate_abstract.log" \
	  >> $(HANDOFF_DIR)/repack/sources.tsv

	$(call HANDOFF_MODE_SDC,repack,flow/repack/config.mk,$(HANDOFF_TOP_RESULTS),$(HANDOFF_DIR)/repack,$(HANDOFF_TOP_VIEWS))
	touch $@

# ============================================================================
# Port budgets of the partition
# ============================================================================
# The routed top at SS in function mode with its SPEF and the partition's
# slow view. The partition's netlist and SPEF give its mean register clock
# arrival, against which its own SDC counts the budgets.
HANDOFF_BUDGET_PARTITION = $(HANDOFF_RESULTS_$(lastword $(HANDOFF_PARTITIONS)))

port-budgets: $(HANDOFF_STAMP_budgets)

$(HANDOFF_STAMP_budgets):
	$(call HANDOFF_REQUIRE,$(HANDOFF_BUDGET_INPUTS),the top's flow and make repack-views)
	rm -rf $(HANDOFF_DIR)/port_budgets
	mkdir -p $(HANDOFF_DIR)/port_budgets
	TOP_NETLIST=$(abspath $(HANDOFF_TOP_RESULTS)/6_final.v) \
	TOP_SPEF=$(abspath $(HANDOFF_TOP_RESULTS)/6_final.spef) \
	PARTITION_LIBERTY=$(abspath $(HANDOFF_TOP_VIEWS)/lane_partition_slow.lib) \
	PARTITION_NETLIST=$(abspath $(HANDOFF_BUDGET_PARTITION)/6_final.v) \
	PARTITION_SPEF=$(abspath $(HANDOFF_BUDGET_PARTITION)/6_final.spef) \
	BUDGET_DIR=$(abspath $(HANDOFF_DIR)/port_budgets) BUDGET_RUN="$(HANDOFF_RUN)" \
	  sta -no_init -exit -threads $(HANDOFF_CORES) flow/port_budgets.tcl \
	  > $(HANDOFF_DIR)/port_budgets/port_budgets.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/port_budgets/port_budgets.log; exit 1; }
	test -s $(HANDOFF_DIR)/port_budgets/lane_partition_budgets.sdc
	test -s $(HANDOFF_DIR)/port_budgets/lane_partition_budgets.rst
	for file in lane_partition_budgets.sdc lane_partition_budgets.rst; do \
	  printf '%s\t%s\n' port_budgets/$$file \
	    "$(HANDOFF_TOP_RESULTS)/6_final.v and 6_final.spef, $(HANDOFF_TOP_VIEWS)/lane_partition_slow.lib, log $(HANDOFF_DIR)/port_budgets/port_budgets.log" \
	    >> $(HANDOFF_DIR)/port_budgets/sources.tsv; \
	done
	touch $@

# ============================================================================
# Hand-off folder and manifest
# ============================================================================
# MANIFEST lists every file with its size in bytes, its sha256 and the
# database or log that it came from
HANDOFF_STAMPS = $(foreach level,$(HANDOFF_PARTITIONS) repack budgets,$(HANDOFF_STAMP_$(level)))

# Every input is checked before the first level is built. The views must
# carry the stamp that repack.mk gives views of the partition database that
# is handed off, so that a partition run without new views is caught.
HANDOFF_CHECK_PARTITIONS := $(sort $(foreach level,$(HANDOFF_PARTITIONS),$(call HANDOFF_PARTITION_INPUTS,$(level))))
HANDOFF_CHECK_TOP        := $(filter-out $(HANDOFF_CHECK_PARTITIONS),$(sort $(HANDOFF_TOP_INPUTS) $(HANDOFF_BUDGET_INPUTS)))

HANDOFF_VIEWS_STAMP = $(2)/stamp.$(call hash,echo 6_final; \
  sha256sum $(abspath $(1))/6_final.odb 2>/dev/null || echo missing; \
  cat flow/sdc/lane_partition.sdc flow/repack/strip_tree_path.tcl)

HANDOFF_CHECK_VIEWS := $(sort \
  $(foreach level,$(HANDOFF_PARTITIONS),$(call HANDOFF_VIEWS_STAMP,$(HANDOFF_RESULTS_$(level)),$(HANDOFF_VIEWS_$(level)))) \
  $(call HANDOFF_VIEWS_STAMP,$(HANDOFF_BUDGET_PARTITION),$(HANDOFF_TOP_VIEWS)))

handoff-check:
	@missing=0; \
	$(call HANDOFF_MISSING,$(HANDOFF_CHECK_PARTITIONS),the partition's flow and make repack-views) \
	$(call HANDOFF_MISSING,$(HANDOFF_CHECK_TOP),the top's flow and make repack-views) \
	for stamp in $(HANDOFF_CHECK_VIEWS); do [ -e $$stamp ] || \
	  { echo "handoff: $$(dirname $$stamp) holds no views of the partition database handed off (make repack-views)"; \
	    missing=1; }; done; \
	test $$missing -eq 0

# The inputs are hashed again at the end, because another run can rewrite
# a database while the levels are built, which would mix two runs here
handoff: handoff-check $(HANDOFF_STAMPS)
	@changed=0; \
	$(foreach level,$(HANDOFF_PARTITIONS) repack budgets,\
	  [ "$$($(call HANDOFF_HASH,$(HANDOFF_HASHED_$(level)),$(HANDOFF_SCRIPT_$(level))) | cut -d ' ' -f 1)" = \
	    "$(subst .,,$(suffix $(HANDOFF_STAMP_$(level))))" ] || \
	  { echo "handoff: the inputs of $(level) changed during the run"; changed=1; };) \
	test $$changed -eq 0
	{ printf 'variant\t%s\n' $(HANDOFF_VARIANT); \
	  printf 'file\tbytes\tsha256\tsource\n'; \
	  cat $(foreach level,$(HANDOFF_PARTITIONS) repack port_budgets,$(HANDOFF_DIR)/$(level)/sources.tsv) | \
	  while IFS=$$'\t' read -r file source; do \
	    printf '%s\t%s\t%s\t%s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) \
	      $$(sha256sum $(HANDOFF_DIR)/$$file | cut -d ' ' -f 1) "$$source"; \
	  done; } > $(HANDOFF_DIR)/MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST

endif
