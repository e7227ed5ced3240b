# ============================================================================
# eco.mk : late change applied to a copy of the RTL
# ============================================================================
# The copy is remade when the content of a patch or of a copied source
# changes, whatever the file dates.

ECO_BUILD     ?= build/eco
ECO_STAMPS    := $(ECO_BUILD)/stamps
ECO_RTL_PATCH := eco/lane_partition.patch
ECO_TB_PATCH  := $(wildcard eco/lane_partition_tb.patch)

ECO_INPUTS := eco/eco.mk $(ECO_RTL_PATCH) $(sort $(shell find rtl -type f)) \
              $(if $(ECO_TB_PATCH),$(ECO_TB_PATCH) $(sort $(shell find tb -type f)))

ECO_HASH      := $(firstword $(shell (echo $(ECO_INPUTS); cat $(ECO_INPUTS)) | sha256sum))
ECO_RTL_STAMP := $(ECO_STAMPS)/rtl.$(ECO_HASH)

# Patches are unified diffs with a/ and b/ paths from the repository root
ECO_PATCH = patch -p1 -d $(ECO_BUILD) --batch --forward --no-backup-if-mismatch --reject-file=-

.PHONY: eco-rtl eco-bench

# ============================================================================
# Patched copy
# ============================================================================
eco-rtl: $(ECO_RTL_STAMP)

$(ECO_RTL_STAMP):
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(ECO_STAMPS)
	mkdir -p $(ECO_STAMPS)
	cp -r rtl $(ECO_BUILD)/rtl
	$(ECO_PATCH) < $(ECO_RTL_PATCH)
	$(if $(ECO_TB_PATCH),cp -r tb $(ECO_BUILD)/tb)
	$(if $(ECO_TB_PATCH),$(ECO_PATCH) < $(ECO_TB_PATCH))
	touch $@

# ============================================================================
# Partition bench on the patched RTL
# ============================================================================
# Built and judged as signoff's bench check does: each plusargs entry of the
# partition's design file is one run, with +period_ns added last, and a run
# passes when its last line is BENCH PASS and nothing failed. Verilator's own
# report after $finish starts with "- " and is not read. The late change adds
# its own run to the patched bench, on the seed that the ECO configuration's
# design file (designs/lane_partition_eco.json) gives it.
ECO_BENCH_TOP  ?= lane_partition_tb
ECO_BENCH_LATE ?= +test=late_forward +seed=10
ECO_BENCH_OUT  := $(ECO_BUILD)/bench
ECO_DESIGN     := designs/lane_partition.json

ECO_BENCH_SOURCES = $(ECO_BUILD)/rtl/repack_pkg.sv \
                    $(sort $(wildcard $(ECO_BUILD)/rtl/common/*.sv)) \
                    $(sort $(wildcard $(ECO_BUILD)/rtl/partition/*.sv)) \
                    sim/fakeram_256x64.sv \
                    sim/ICGx1_ASAP7_75t_R.sv \
                    $(ECO_BUILD)/tb/$(ECO_BENCH_TOP).sv

eco-bench: eco-rtl
	@test -n "$(ECO_TB_PATCH)" || { echo "eco-bench: eco/lane_partition_tb.patch does not exist"; exit 1; }
	@test -f $(ECO_BUILD)/tb/$(ECO_BENCH_TOP).sv || { echo "eco-bench: no $(ECO_BENCH_TOP).sv in the patched tb/"; exit 1; }
	@python3 -c 'import json, sys; sys.exit(json.load(open("$(ECO_DESIGN)"))["bench"]["top"] != "$(ECO_BENCH_TOP)")' || \
	  { echo "eco-bench: $(ECO_DESIGN) does not name $(ECO_BENCH_TOP) as its bench"; exit 1; }
	rm -rf $(ECO_BENCH_OUT)
	mkdir -p $(ECO_BENCH_OUT)
	verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j 3 \
	  --top-module $(ECO_BENCH_TOP) -Mdir $(ECO_BENCH_OUT)/obj \
	  $(ECO_BENCH_SOURCES) > $(ECO_BENCH_OUT)/build.log 2>&1 || { tail -n 20 $(ECO_BENCH_OUT)/build.log; exit 1; }
	python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); \
	  runs = d["bench"]["plusargs"]; \
	  late = "$(ECO_BENCH_LATE)".split()[0]; \
	  runs += [] if any(late in run.split() for run in runs) else ["$(ECO_BENCH_LATE)"]; \
	  print("\n".join(r + " +period_ns=%g" % d["clocks"][0]["period_ns"] for r in runs))' > $(ECO_BENCH_OUT)/runs.txt
	failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/ +period_ns=[^ ]*$$//' -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(ECO_BENCH_OUT)/$$name.log; \
	  $(ECO_BENCH_OUT)/obj/V$(ECO_BENCH_TOP) $$args > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name (exit $$status, $$log)"; failed=1; \
	  fi; \
	done < $(ECO_BENCH_OUT)/runs.txt; \
	test $$failed -eq 0
