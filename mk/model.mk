MODEL_BUILD := $(BUILD)/model
MODEL_CHECK := $(ROOT)/model/murphi/check.sh
BANK_MODEL := $(ROOT)/model/murphi/bank_ownership.m
PIPELINE_MODEL := $(ROOT)/model/murphi/update_pipeline.m
export MODEL_THREADS ?= 2
export MODEL_TIMEOUT ?= 300

.PHONY: model model-designs model-faults model-test model-cases

model: model-designs model-faults

# DESIGN RULES, BOTH LANE COUNTS
model-designs:
	@command -v rumur >/dev/null || { echo "make model: rumur is not installed (Debian package rumur)"; exit 1; }
	$(MODEL_CHECK) pass $(BANK_MODEL) $(MODEL_BUILD) bank_ownership_lanes2 LANES=2
	$(MODEL_CHECK) pass $(BANK_MODEL) $(MODEL_BUILD) bank_ownership_lanes1 LANES=1
	$(MODEL_CHECK) pass $(PIPELINE_MODEL) $(MODEL_BUILD) update_pipeline_lanes2 LANES=2
	$(MODEL_CHECK) pass $(PIPELINE_MODEL) $(MODEL_BUILD) update_pipeline_lanes1 LANES=1

# SEEDED FAULTS, EACH MUST BE FOUND
# One thread, so that every run reports the same first counterexample.
model-faults: export MODEL_THREADS = 1
model-faults:
	@command -v rumur >/dev/null || { echo "make model: rumur is not installed (Debian package rumur)"; exit 1; }
	$(MODEL_CHECK) error $(BANK_MODEL) $(MODEL_BUILD) bank_fault1_skipped_zone_accepted FAULT=1
	$(MODEL_CHECK) error $(BANK_MODEL) $(MODEL_BUILD) bank_fault2_skip_results_early FAULT=2
	$(MODEL_CHECK) error $(BANK_MODEL) $(MODEL_BUILD) bank_fault3_drain_before_writes FAULT=3
	$(MODEL_CHECK) error $(BANK_MODEL) $(MODEL_BUILD) bank_fault4_result_without_credit FAULT=4
	$(MODEL_CHECK) error $(BANK_MODEL) $(MODEL_BUILD) bank_fault5_zone_during_clear FAULT=5
	$(MODEL_CHECK) error $(BANK_MODEL) $(MODEL_BUILD) bank_fault6_shots_kept FAULT=6
	$(MODEL_CHECK) error $(BANK_MODEL) $(MODEL_BUILD) bank_fewer_credits_than_lanes CREDITS=1 LANES=2
	$(MODEL_CHECK) error $(PIPELINE_MODEL) $(MODEL_BUILD) pipeline_fault1_one_deep FAULT=1
	$(MODEL_CHECK) error $(PIPELINE_MODEL) $(MODEL_BUILD) pipeline_fault2_by_half FAULT=2
	$(MODEL_CHECK) error $(PIPELINE_MODEL) $(MODEL_BUILD) pipeline_fault3_drain_before_writes FAULT=3
	$(MODEL_CHECK) error $(PIPELINE_MODEL) $(MODEL_BUILD) pipeline_fault4_last_two_updates FAULT=4
	$(MODEL_CHECK) error $(PIPELINE_MODEL) $(MODEL_BUILD) pipeline_fault5_free_at_last_clear FAULT=5
	$(MODEL_CHECK) error $(PIPELINE_MODEL) $(MODEL_BUILD) pipeline_fault6_oldest_match FAULT=6

# PYTHON REFERENCE MODEL
model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider $(ROOT)/model/test_model.py

model-cases:
	PYTHONDONTWRITEBYTECODE=1 python3 $(ROOT)/model/gen_cases.py --out $(ROOT)/tests/cases
