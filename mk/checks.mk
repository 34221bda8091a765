CHECK_PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

# The command books four cores for each build of the bench and starts a
# build or run only while a core is free. Each build takes about two minutes
# since the bench runs in one process per run, so six cores a level let two
# builds start together and keep the two levels' mutant runs within the
# machine beside the flow.
CI_DESIGN_JOBS ?= 6
CI_OUT := $(BUILD)/signoff-ci
PLACED_STAGE := 3_3_place
CHECK_FLOORPLAN := $(CHECK_PYTHON) $(ROOT)/scripts/check_floorplan.py

placed_def = $(BUILD)/$(1)/$(PLACED_STAGE).def
block_args_srr_partition :=
block_args_srr_top := --lef $(COMMITTED_VIEWS)/srr_partition.lef \
    --block srr_partition=$(call placed_def,srr_partition)

.PHONY: checks check-floorplan check-floorplan-cases ci
.PHONY: $(foreach level,$(LEVELS),check-floorplan-$(level) ci-design-$(level) ci-early-$(level) ci-layout-$(level))

# FLOORPLAN AND SCAN
define floorplan_rules
check-floorplan-$(1):
	$(CHECK_FLOORPLAN) --level $(1) --def $(call placed_def,$(1)) --views $(TECH_VIEWS) \
	    --settings $(ROOT)/flow/$(1)/setup.tcl --pending $(ROOT)/signoff/pending $(block_args_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call floorplan_rules,$(level))))

check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# Each bad case must fail on the item that its name gives; the good ones pass.
FLOORPLAN_CASE_LEF := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
    --lef $(ROOT)/tests/cases/fp_cells.lef
check-floorplan-cases:
	@set -e; cd $(ROOT)/tests/cases; \
	for level in srr_partition srr_top; do \
	    $(CHECK_FLOORPLAN) --level $$level --def fp_good_$$level.def --settings fp_settings_$$level.tcl \
	        $(FLOORPLAN_CASE_LEF) --block srr_partition=fp_good_srr_partition.def --pending /dev/null \
	        > $(BUILD)/fp_good_$$level.log || { cat $(BUILD)/fp_good_$$level.log; \
	        echo "check-floorplan-cases: the good $$level case fails"; exit 1; }; \
	done; \
	for case in fp_bad_*.def; do \
	    name=$${case#fp_bad_}; name=$${name%.def}; level=$${name%%.*}; item=$$(echo $${name#*.} | tr + /); \
	    if $(CHECK_FLOORPLAN) --level $$level --def $$case --settings fp_settings_$$level.tcl \
	        $(FLOORPLAN_CASE_LEF) --block srr_partition=fp_good_srr_partition.def --pending /dev/null \
	        > $(BUILD)/$$case.log; then \
	        echo "check-floorplan-cases: $$case passes"; exit 1; fi; \
	    grep -q "^FAIL  $$item" $(BUILD)/$$case.log || { cat $(BUILD)/$$case.log; \
	        echo "check-floorplan-cases: $$case does not fail $$item"; exit 1; }; \
	    echo "$$case fails $$item, as it must"; \
	done

# PARTITION ABSTRACT
# Every pin of the committed abstract must be reached at its layer's
# spacing. The case holds a pin under an obstruction, one beside wide metal
# at 0.22 um and one clear.
CHECK_ABSTRACT := $(CHECK_PYTHON) $(ROOT)/scripts/check_abstract.py \
    --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: check-abstract-reach check-abstract-reach-case
check-abstract-reach:
	$(CHECK_ABSTRACT) --lef $(COMMITTED_VIEWS)/srr_partition.lef

check-abstract-reach-case:
	@mkdir -p $(BUILD)/checks/cases
	@if $(CHECK_ABSTRACT) --lef $(ROOT)/tests/cases/abstract_reach_bad.lef > $(BUILD)/checks/cases/abstract_reach.log; then \
	    cat $(BUILD)/checks/cases/abstract_reach.log; echo "check-abstract-reach-case: the check passed its bad input"; exit 1; fi
	@grep -q "^FAIL  abstract/reach: 2 of 3 pins" $(BUILD)/checks/cases/abstract_reach.log || \
	    { cat $(BUILD)/checks/cases/abstract_reach.log; echo "check-abstract-reach-case: the check failed for another reason"; exit 1; }
	@echo "check-abstract-reach-case: fails on the two blocked pins, as it must"

checks: check-floorplan-cases check-withdrawn-case check-floorplan check-abstract-reach-case check-abstract-reach

# ROUTED LEVELS
# The flow's final reports of each level: unrouted nets, router markers,
# global-route overflow and slack in every scene.
ROUTE_GATE := tclsh $(ROOT)/flow/common/route_gate.tcl
route_gate = $(ROUTE_GATE) $(1) $(2) $(BUILD)/$(1)/logs/5_1_grt.log $(ROOT)/signoff/pending

.PHONY: $(foreach level,$(LEVELS),route-gate-$(level)) check-route-gate-case
define route_gate_rules
route-gate-$(1):
	$(call route_gate,$(1),$(BUILD)/$(1)/reports/final_summary.txt)
endef
$(foreach level,$(LEVELS),$(eval $(call route_gate_rules,$(level))))

# The partition's summary with three router markers must fail.
check-route-gate-case:
	@mkdir -p $(BUILD)/checks/cases
	sed 's/^router_violations .*/router_violations 3/' $(BUILD)/srr_partition/reports/final_summary.txt \
	    > $(BUILD)/checks/cases/route_gate_summary.txt
	@if $(call route_gate,srr_partition,$(BUILD)/checks/cases/route_gate_summary.txt) \
	    > $(BUILD)/checks/cases/route_gate.log; then \
	    cat $(BUILD)/checks/cases/route_gate.log; echo "check-route-gate-case: the gate passed its bad input"; exit 1; fi
	@grep -q "^FAIL  *route_gate/srr_partition/router_violations" $(BUILD)/checks/cases/route_gate.log || \
	    { cat $(BUILD)/checks/cases/route_gate.log; echo "check-route-gate-case: the gate failed for another reason"; exit 1; }
	@echo "check-route-gate-case: fails on three router markers, as it must"

# CONTINUOUS INTEGRATION
define ci_rules
ci-design-$(1):
	$(SIGNOFF) run $(ROOT)/signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(CI_DESIGN_JOBS) \
	    --out $(CI_OUT)/$(1)

ci-early-$(1):
	$(SIGNOFF) run $(ROOT)/signoff/$(1).toml --early $(call placed_def,$(1)) -j $(SIGNOFF_JOBS) \
	    --out $(CI_OUT)/$(1)-early

ci-layout-$(1):
	$(SIGNOFF) run $(ROOT)/signoff/$(1).toml --only placement,macros,grid -D layout=$(call placed_def,$(1)) \
	    -j $(SIGNOFF_JOBS) --out $(CI_OUT)/$(1)-layout
endef
$(foreach level,$(LEVELS),$(eval $(call ci_rules,$(level))))

# The steps run in four groups side by side, each group in its order: the
# bench checks of each level; the one-lane and lane benches; and the flow at
# full size through detailed routing followed by every step that reads its
# layouts.
comma := ,
empty :=
space := $(empty) $(empty)
CI_LAYOUT_STEPS := route $(foreach level,$(LEVELS),route-gate-$(level) equiv-$(level) ci-early-$(level) ci-layout-$(level)) \
    eco1 route-gate-srr_top_eco1 equiv-srr_top_eco1 ci-early-srr_top_eco1 eco1-frozen-except-check eco1-frozen-except-case eco1-rectify-case \
    checks check-route-gate-case timing-agreement-case
CI_GROUPS := $(foreach level,$(LEVELS),ci-design-$(level)) ci-design-srr_top_eco1
CI_LOW_GROUPS := bench-one-lane,bench-lane $(subst $(space),$(comma),$(CI_LAYOUT_STEPS))
CI_STEPS = $(subst $(comma),$(space),$(CI_GROUPS) $(CI_LOW_GROUPS))

# The layout and lane groups end long before the bench checks, so they run
# at a lower priority and leave the cores first to the bench builds. Priority
# changes no result: the flow's thread count stays pinned.
CI_LOW_PRIORITY := nice -n 10

# Every step runs even after one fails, and the last line counts them. A
# line is printed as each step ends, and every log at the end, each with the
# step's start from the start of make ci and its duration, in wall-clock
# seconds.
CI_LOGS := $(BUILD)/logs
ci_group = for step in $${group//,/ }; do \
    date +%s > $(CI_LOGS)/ci-$$step.start; \
    $$launcher $(MAKE) --no-print-directory $$step > $(CI_LOGS)/ci-$$step.log 2>&1; \
    echo $$? > $(CI_LOGS)/ci-$$step.status; date +%s > $(CI_LOGS)/ci-$$step.end; \
    echo "ci: $$step ended at $$(( $$(date +%s) - origin )) s with status $$(cat $(CI_LOGS)/ci-$$step.status)"; \
    done

ci:
	@cd $(ROOT); passed=0; failed=0; failures=; groups=; \
	mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/ci-*; \
	origin=$$(date +%s); \
	for group in $(CI_GROUPS); do ( launcher=; $(ci_group) ) & groups="$$groups $$!"; done; \
	for group in $(CI_LOW_GROUPS); do ( launcher="$(CI_LOW_PRIORITY)"; $(ci_group) ) & groups="$$groups $$!"; done; \
	wait $$groups; \
	for step in $(CI_STEPS); do \
	    start=$$(( $$(cat $(CI_LOGS)/ci-$$step.start) - origin )); \
	    seconds=$$(( $$(cat $(CI_LOGS)/ci-$$step.end) - $$(cat $(CI_LOGS)/ci-$$step.start) )); \
	    if [ "$$(cat $(CI_LOGS)/ci-$$step.status)" = 0 ]; then result=passed; passed=$$((passed + 1)); \
	    else result=failed; failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	    echo "== $$step: $$result, started at $$start s, took $$seconds s"; \
	    cat $(CI_LOGS)/ci-$$step.log; \
	    printf '%-28s %8s %8s  %s\n' $$step $$start $$seconds $$result >> $(CI_LOGS)/ci-times.txt; \
	done; \
	echo "== step times, in seconds of wall clock from the start of make ci"; \
	printf '%-28s %8s %8s  %s\n' step start time result; \
	cat $(CI_LOGS)/ci-times.txt; \
	echo "whole: $$(( $$(date +%s) - origin )) s"; \
	echo "failed steps:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

include $(ROOT)/tools/equiv.mk
