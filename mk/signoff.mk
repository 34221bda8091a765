# Full sign-off: every level from its sources to GDS, the sign-off command on
# the partition and then the top, and the project's own scripts. Outside CI.

SIGNOFF_FULL_JOBS ?= 6

.PHONY: signoff signoff-srr_partition signoff-srr_top

signoff-srr_partition: route-srr_partition gds-srr_partition views-srr_partition
	$(SIGNOFF) run $(ROOT)/signoff/srr_partition.toml -j $(SIGNOFF_FULL_JOBS) --record

# The top's levels check reads the partition's report from its own run.
# Each run writes its figures to runs/signoff.csv, which is committed with
# the layout that made them.
signoff-srr_top: route-srr_top gds-srr_top
	$(SIGNOFF) run $(ROOT)/signoff/srr_top.toml -j $(SIGNOFF_FULL_JOBS) --record

signoff:
	@cd $(ROOT); failed=; \
	for step in signoff-srr_partition signoff-srr_top signoff-scripts; do \
	    echo "== $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "failed steps:$${failed:- none}"; \
	test -z "$$failed"
