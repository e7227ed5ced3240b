# ============================================================================
# model.mk : Murphi protocol models and directed test cases
# ============================================================================

MODEL_BUILD   ?= build/model
RUMUR         ?= rumur
RUMUR_FLAGS   ?= --threads 4 --deadlock-detection stuck
MODEL_CFLAGS  ?= -std=c11 -O2 -mcx16
PYTHON        ?= python3

.PHONY: model cases

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------

# The frozen read pipeline must fail on the stale refill invariant, and the
# same model with the write queue forward must pass.
model:
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/slot_protocol.c model/slot_protocol.m
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/slot_protocol $(MODEL_BUILD)/slot_protocol.c -lpthread
	$(MODEL_BUILD)/slot_protocol > $(MODEL_BUILD)/slot_protocol.log
	grep -q 'No error found' $(MODEL_BUILD)/slot_protocol.log

	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/read_pipeline_frozen.c model/read_pipeline.m
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/read_pipeline_frozen $(MODEL_BUILD)/read_pipeline_frozen.c -lpthread
	! $(MODEL_BUILD)/read_pipeline_frozen > $(MODEL_BUILD)/read_pipeline_frozen.log
	grep -q 'invariant "refill reads exact data" failed' $(MODEL_BUILD)/read_pipeline_frozen.log

	sed 's/^\(  ECO_FORWARD *: *\)false;/\1true;/' model/read_pipeline.m > $(MODEL_BUILD)/read_pipeline_eco.m
	grep -q 'ECO_FORWARD *: *true' $(MODEL_BUILD)/read_pipeline_eco.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/read_pipeline_eco.c $(MODEL_BUILD)/read_pipeline_eco.m
	cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/read_pipeline_eco $(MODEL_BUILD)/read_pipeline_eco.c -lpthread
	$(MODEL_BUILD)/read_pipeline_eco > $(MODEL_BUILD)/read_pipeline_eco.log
	grep -q 'No error found' $(MODEL_BUILD)/read_pipeline_eco.log

# ----------------------------------------------------------------------------
# Reference model and directed cases
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'
	$(PYTHON) model/make_cases.py --out tests/cases
