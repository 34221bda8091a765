# Full sign-off: every level from its sources to GDS, the sign-off command on
# the partition and then the top, and the project's own scripts. Outside CI.

SIGNOFF_FULL_JOBS ?= 6

.PHONY: signoff signoff-srr_partition signoff-srr_top signoff-srr_top_eco1

signoff-srr_partition: route-srr_partition gds-srr_partition views-srr_partition
	$(SIGNOFF) run $(ROOT)/signoff/srr_partition.toml -j $(SIGNOFF_FULL_JOBS) --record
	$(call timing_agreement,srr_partition)

# The top's levels check reads the partition's report from its own run.
# Each run writes its figures to runs/signoff.csv, which is committed with
# the layout that made them.
signoff-srr_top: route-srr_top gds-srr_top
	$(SIGNOFF) run $(ROOT)/signoff/srr_top.toml -j $(SIGNOFF_FULL_JOBS) --record
	$(call timing_agreement,srr_top)

# ECO 1 on the release 1.2 top, with its own configuration. The top's own
# sign-off above stays, on the rebuilt release 1.2 top.
signoff-srr_top_eco1: eco1 eco1-gds eco1-tree
	$(SIGNOFF) run $(ROOT)/signoff/srr_top_eco1.toml -j $(SIGNOFF_FULL_JOBS) --record
	$(call timing_agreement,srr_top_eco1)

# FLOW AGAINST SIGN-OFF
# The flow's final worst slacks beside sign-off's at each mode and corner,
# and the worst setup endpoints one by one, from the run just made.
TIMING_AGREEMENT := $(CHECK_PYTHON) $(ROOT)/scripts/timing_agreement.py
timing_agreement = $(TIMING_AGREEMENT) --level $(1) --flow $(BUILD)/$(1) --signoff $(BUILD)/signoff/$(1) \
    --output $(BUILD)/checks/timing_agreement_$(1).txt

# A flow endpoint table with a line cut short must stop the comparison.
.PHONY: timing-agreement-case
timing-agreement-case:
	@mkdir -p $(BUILD)/checks/cases/agreement/reports
	cp $(BUILD)/srr_partition/reports/final_summary.txt $(BUILD)/checks/cases/agreement/reports/
	head -3 $(BUILD)/srr_partition/reports/final_endpoints.tsv | sed '2s/\t[^\t]*$$//' \
	    > $(BUILD)/checks/cases/agreement/reports/final_endpoints.tsv
	@if $(TIMING_AGREEMENT) --level srr_partition --flow $(BUILD)/checks/cases/agreement \
	    --signoff $(BUILD)/checks/cases/agreement --output $(BUILD)/checks/cases/agreement/report.txt \
	    2> $(BUILD)/checks/cases/agreement.log; then \
	    echo "timing-agreement-case: the comparison ran on a cut line"; exit 1; fi
	@grep -q "final_endpoints.tsv:2: unparsed line" $(BUILD)/checks/cases/agreement.log || \
	    { cat $(BUILD)/checks/cases/agreement.log; echo "timing-agreement-case: it stopped for another reason"; exit 1; }
	@echo "timing-agreement-case: stops on the cut line, as it must"

signoff:
	@cd $(ROOT); failed=; \
	for step in signoff-srr_partition signoff-srr_top signoff-srr_top_eco1 signoff-scripts signoff-scripts-eco1; do \
	    echo "== $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "failed steps:$${failed:- none}"; \
	test -z "$$failed"
