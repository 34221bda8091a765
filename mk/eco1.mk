# ECO 1: frame flag counts, on the routed top of release 1.2.
# The release's RTL and scripts are not touched: the patches in eco/eco1/
# go onto a copy of the tree, the patched RTL is synthesized with the same
# script, and flow/eco1/ carries the changed cones into a copy of the
# release top's final database. Stages restart on new content only.

ECO1_BUILD := $(BUILD)/srr_top_eco1
ECO1_TREE := $(BUILD)/eco1/tree
ECO1_PATCHES := $(ROOT)/eco/eco1/rtl.patch $(ROOT)/eco/eco1/bench.patch
ECO1_TREE_PARTS := Makefile mk tools rtl tb model tests flow scripts signoff doc views
ECO1_RTL_DIR := $(BUILD)/srr_top_eco1/rtl
ECO1_RTL := $(patsubst $(ROOT)/rtl/%,$(ECO1_RTL_DIR)/%,$(RTL_FILES)) $(ECO1_RTL_DIR)/frame_flags.sv
ECO1_RELEASE := $(BUILD)/srr_top
ECO1_SDC := $(call flow_sdc,srr_top)
ECO1_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
ECO1_CELL_LIB := $(ECO1_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO1_LEF := $(ECO1_PLATFORM)/lef/sg13g2_stdcell.lef $(FLOW_BUILD)/tech/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef $(COMMITTED_VIEWS)/srr_partition.lef
ECO1_TREE_SOURCES := $(shell find $(addprefix $(ROOT)/,$(filter-out Makefile,$(ECO1_TREE_PARTS))) -type f -not -path '*/build/*' 2>/dev/null) \
    $(ROOT)/Makefile

# The layout session is the top's own, on the ECO's folder.
eco1_layout_env = FLOW_LEVEL=srr_top FLOW_STAGE_DIR=$(ECO1_BUILD) FLOW_VIEWS=$(TECH_VIEWS) \
    FLOW_SDC=$(ECO1_SDC) FLOW_BLOCK_VIEWS=$(COMMITTED_VIEWS)

.PHONY: eco1-tree eco1-synth eco1-cones eco1-patch eco1-route eco1 eco1-gds eco1-views

# PATCHED TREE
$(ECO1_TREE)/.inputs: $(ECO1_PATCHES) $(ECO1_TREE_SOURCES) FORCE
	@mkdir -p $(ECO1_TREE)
	@$(STAMP) $@ $(ECO1_PATCHES) $(ECO1_TREE_SOURCES)

$(ECO1_TREE)/.done: $(ECO1_TREE)/.inputs
	find $(ECO1_TREE) -mindepth 1 -maxdepth 1 ! -name .inputs -exec rm -rf {} +
	cd $(ROOT) && cp -r $(ECO1_TREE_PARTS) $(ECO1_TREE)/
	cd $(ECO1_TREE) && patch -p1 --no-backup-if-mismatch < $(ROOT)/eco/eco1/rtl.patch \
	    && patch -p1 --no-backup-if-mismatch < $(ROOT)/eco/eco1/bench.patch
	@test -s $(ECO1_TREE)/rtl/frame_flags.sv || { echo "eco1: the RTL patch made no frame_flags.sv"; exit 1; }
	touch $@
eco1-tree: $(ECO1_TREE)/.done

# PATCHED RTL
# The layout's own copy, apart from the whole tree that the bench checks
# read, so that CI can build both side by side.
$(ECO1_RTL_DIR)/.inputs: $(ROOT)/eco/eco1/rtl.patch $(RTL_FILES) FORCE
	@mkdir -p $(ECO1_RTL_DIR)
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO1_RTL_DIR)/.done: $(ECO1_RTL_DIR)/.inputs
	find $(ECO1_RTL_DIR) -mindepth 1 -maxdepth 1 ! -name .inputs -exec rm -rf {} +
	cp $(RTL_FILES) $(ECO1_RTL_DIR)/
	cd $(ECO1_RTL_DIR) && patch -p2 --no-backup-if-mismatch < $(ROOT)/eco/eco1/rtl.patch
	touch $@

# SYNTHESIS OF THE PATCHED RTL
$(ECO1_BUILD)/1_synth.inputs: $(ROOT)/eco/eco1/rtl.patch $(RTL_FILES) $(ECO1_SDC) $(ROOT)/tools/synth.tcl $(TECH_VIEWS) FORCE
	@mkdir -p $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO1_BUILD)/1_synth.v: $(ECO1_BUILD)/1_synth.inputs $(ECO1_RTL_DIR)/.done
	$(call synthesize,srr_top,$(ECO1_BUILD),$(ECO1_SDC),$(ECO1_RTL),srr_partition) \
	    > $(ECO1_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(ECO1_BUILD)/logs/1_synth.log; exit 1; }
	$(CHECK_WITHDRAWN) $@
eco1-synth: $(ECO1_BUILD)/1_synth.v

# CONES
# The release's synthesized and routed netlists against the patched RTL's.
# The release top's final stage writes its routed netlist beside its
# database.
$(ECO1_RELEASE)/final.v: $(ECO1_RELEASE)/final.odb
	@test -s $@ || { echo "eco1: the top's final stage wrote no $@"; exit 1; }

# The release top's chain table, which its scan stitch stage wrote.
$(ECO1_RELEASE)/reports/scan_chains.txt: $(ECO1_RELEASE)/3_2_stitch.odb
	@test -s $@ || { echo "eco1: the top's scan stitch stage wrote no $@"; exit 1; }

$(ECO1_BUILD)/eco1_edits.inputs: $(ECO1_BUILD)/1_synth.v $(ECO1_RELEASE)/1_synth.v $(ECO1_RELEASE)/final.v \
        $(ROOT)/flow/eco1/cones.py $(ROOT)/eco/eco1/rectify.v FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO1_BUILD)/eco1_edits.tcl: $(ECO1_BUILD)/eco1_edits.inputs
	@mkdir -p $(ECO1_BUILD)/reports $(ECO1_BUILD)/logs
	$(CHECK_PYTHON) $(ROOT)/flow/eco1/cones.py --old $(ECO1_RELEASE)/1_synth.v --new $(ECO1_BUILD)/1_synth.v \
	    --routed $(ECO1_RELEASE)/final.v --lef $(ECO1_LEF) --liberty $(ECO1_CELL_LIB) \
	    --rectify $(ROOT)/eco/eco1/rectify.v --edits $@ --report $(ECO1_BUILD)/reports/eco1_cones.txt > $(ECO1_BUILD)/logs/cones.log 2>&1 \
	    || { tail -20 $(ECO1_BUILD)/logs/cones.log; exit 1; }
	@cat $(ECO1_BUILD)/logs/cones.log
eco1-cones: $(ECO1_BUILD)/eco1_edits.tcl

# The cone comparison must stop on a patch netlist whose bit 5 of the read
# data takes bit 6 of the saturated count.
.PHONY: eco1-rectify-case
eco1-rectify-case: $(ECO1_BUILD)/1_synth.v $(ECO1_RELEASE)/1_synth.v $(ECO1_RELEASE)/final.v
	@mkdir -p $(BUILD)/checks/cases/rectify
	sed 's/\.A2(\\q:u_frame_flags\.saturated_held\[5\]/.A2(\\q:u_frame_flags.saturated_held[6]/' \
	    $(ROOT)/eco/eco1/rectify.v > $(BUILD)/checks/cases/rectify/rectify_bit5.v
	@! cmp -s $(ROOT)/eco/eco1/rectify.v $(BUILD)/checks/cases/rectify/rectify_bit5.v || \
	    { echo "eco1-rectify-case: the faulty patch netlist was not written"; exit 1; }
	@if $(CHECK_PYTHON) $(ROOT)/flow/eco1/cones.py --old $(ECO1_RELEASE)/1_synth.v --new $(ECO1_BUILD)/1_synth.v \
	    --routed $(ECO1_RELEASE)/final.v --lef $(ECO1_LEF) --liberty $(ECO1_CELL_LIB) \
	    --rectify $(BUILD)/checks/cases/rectify/rectify_bit5.v --edits $(BUILD)/checks/cases/rectify/edits.tcl \
	    --report $(BUILD)/checks/cases/rectify/report.txt > $(BUILD)/checks/cases/rectify/cones.log 2>&1; then \
	    echo "eco1-rectify-case: the cone comparison took the faulty patch"; exit 1; fi
	@grep -q "s_axi_rdata\[5\].*/D: differs from the patched RTL's netlist" $(BUILD)/checks/cases/rectify/cones.log || \
	    { cat $(BUILD)/checks/cases/rectify/cones.log; echo "eco1-rectify-case: it stopped for another reason"; exit 1; }
	@echo "eco1-rectify-case: the faulty patch netlist stops the cone comparison, as it must"

# LAYOUT STAGES
# e0_start is the release top's final database, copied.
$(ECO1_BUILD)/e0_start.odb: $(ECO1_RELEASE)/final.odb
	@mkdir -p $(ECO1_BUILD)/reports $(ECO1_BUILD)/logs
	cp $< $@
	cp $(ECO1_RELEASE)/final.def $(ECO1_BUILD)/e0_start.def

ECO1_SESSION := $(ROOT)/flow/common/session.tcl $(ROOT)/flow/common/corners.tcl $(ROOT)/flow/common/stage_report.tcl \
    $(ROOT)/flow/srr_top/setup.tcl $(ROOT)/flow/srr_top/route.tcl $(ECO1_SDC) $(ROOT)/flow/constraints/srr_top_shift.sdc \
    $(TECH_VIEWS) $(block_views_srr_top)

$(ECO1_BUILD)/e1_patch.inputs: $(ECO1_BUILD)/e0_start.odb $(ECO1_BUILD)/eco1_edits.tcl $(ROOT)/flow/eco1/patch.tcl \
        $(ROOT)/flow/common/scan_cells.tcl $(ROOT)/flow/common/hold_margin.tcl $(ECO1_RELEASE)/reports/scan_chains.txt $(ECO1_SESSION) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO1_BUILD)/e1_patch.odb: $(ECO1_BUILD)/e1_patch.inputs
	$(eco1_layout_env) ECO_EDITS=$(ECO1_BUILD)/eco1_edits.tcl ECO_CHAINS_REPORT=$(ECO1_RELEASE)/reports/scan_chains.txt \
	    $(PNR) $(ROOT)/flow/eco1/patch.tcl > $(ECO1_BUILD)/logs/e1_patch.log 2>&1 \
	    || { tail -20 $(ECO1_BUILD)/logs/e1_patch.log; exit 1; }
eco1-patch: $(ECO1_BUILD)/e1_patch.odb

$(ECO1_BUILD)/5_3_eco.inputs: $(ECO1_BUILD)/e1_patch.odb $(ROOT)/flow/eco1/route.tcl $(ECO1_SESSION) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO1_BUILD)/5_3_eco.odb: $(ECO1_BUILD)/5_3_eco.inputs
	$(eco1_layout_env) $(PNR) $(ROOT)/flow/eco1/route.tcl > $(ECO1_BUILD)/logs/e2_route.log 2>&1 \
	    || { tail -20 $(ECO1_BUILD)/logs/e2_route.log; exit 1; }
	$(CHECK_WITHDRAWN) $(ECO1_BUILD)/5_3_eco.def
eco1-route: $(ECO1_BUILD)/5_3_eco.odb

# The top's final stage, on the ECO's folder.
$(ECO1_BUILD)/final.inputs: $(ECO1_BUILD)/5_3_eco.odb $(ROOT)/flow/common/final.tcl $(ROOT)/flow/common/parasitics.tcl \
        $(ECO1_SESSION) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(ECO1_BUILD)/final.odb: $(ECO1_BUILD)/final.inputs
	$(eco1_layout_env) $(PNR) $(ROOT)/flow/common/final.tcl > $(ECO1_BUILD)/logs/final.log 2>&1 \
	    || { tail -20 $(ECO1_BUILD)/logs/final.log; exit 1; }
	$(CHECK_WITHDRAWN) $(ECO1_BUILD)/final.def
eco1: $(ECO1_BUILD)/final.odb

$(ECO1_BUILD)/final.gds: $(ECO1_BUILD)/final.odb $(ROOT)/flow/common/stream_gds.py $(TECH_VIEWS) $(BUILD)/srr_partition/final.gds
	klayout -zz -r $(ROOT)/flow/common/stream_gds.py -rd def_file=$(ECO1_BUILD)/final.def -rd gds=$@ \
	    -rd views=$(FLOW_BUILD)/tech/views.mk \
	    -rd block_lefs="$(filter %.lef,$(block_views_srr_top))" \
	    -rd block_layouts="$(BUILD)/srr_partition/final.gds" \
	    > $(ECO1_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO1_BUILD)/logs/gds.log; exit 1; }
	$(CHECK_WITHDRAWN) $@
eco1-gds: $(ECO1_BUILD)/final.gds

# EQUIVALENCE
# The ECO'd top's netlist against the patched RTL, as the top's own.
$(eval $(call equiv_rules,srr_top_eco1,srr_top,$(ECO1_BUILD)/final.v,$(ECO1_RTL)))

# CONTINUOUS INTEGRATION
# The ECO through detailed routing and its final stage, its route gate,
# equivalence and early sign-off, and the bench checks of the patched tree.
.PHONY: route-gate-srr_top_eco1 ci-design-srr_top_eco1 ci-early-srr_top_eco1
route-gate-srr_top_eco1:
	$(ROUTE_GATE) srr_top_eco1 $(ECO1_BUILD)/reports/final_summary.txt \
	    "none:the ECO routes only its touched nets globally, with no congestion report" $(ROOT)/signoff/pending

ci-design-srr_top_eco1: $(ECO1_TREE)/.done
	$(SIGNOFF) run $(ROOT)/signoff/srr_top_eco1.toml --only lock,design,bench,coverage,mutants -j $(CI_DESIGN_JOBS) \
	    --out $(CI_OUT)/srr_top_eco1

ci-early-srr_top_eco1: $(ECO1_BUILD)/e1_patch.odb
	$(SIGNOFF) run $(ROOT)/signoff/srr_top_eco1.toml --early $(ECO1_BUILD)/e1_patch.def -j $(SIGNOFF_JOBS) \
	    --out $(CI_OUT)/srr_top_eco1-early

# [FROZEN] EXCEPTIONS
# The release cells that the ECO removes, from its patch report, written
# into signoff/srr_top_eco1.toml; the check target fails on any difference.
.PHONY: eco1-frozen-except eco1-frozen-except-check
eco1-frozen-except: $(ECO1_BUILD)/e1_patch.odb
	$(CHECK_PYTHON) $(ROOT)/flow/eco1/frozen_except.py --report $(ECO1_BUILD)/reports/eco1_patch.txt \
	    --config $(ROOT)/signoff/srr_top_eco1.toml
eco1-frozen-except-check: $(ECO1_BUILD)/e1_patch.odb
	$(CHECK_PYTHON) $(ROOT)/flow/eco1/frozen_except.py --report $(ECO1_BUILD)/reports/eco1_patch.txt \
	    --config $(ROOT)/signoff/srr_top_eco1.toml --check

# The check must fail on a configuration that lists one cell more than the
# patch removed.
.PHONY: eco1-frozen-except-case
eco1-frozen-except-case: $(ECO1_BUILD)/e1_patch.odb
	@mkdir -p $(BUILD)/checks/cases
	awk '{ print } /^except = \[/ { print "    \"eco1_case_not_removed\"," }' $(ROOT)/signoff/srr_top_eco1.toml \
	    > $(BUILD)/checks/cases/srr_top_eco1_one_more.toml
	@grep -q '"eco1_case_not_removed",' $(BUILD)/checks/cases/srr_top_eco1_one_more.toml || \
	    { echo "eco1-frozen-except-case: the case's list was not written"; exit 1; }
	@if $(CHECK_PYTHON) $(ROOT)/flow/eco1/frozen_except.py --report $(ECO1_BUILD)/reports/eco1_patch.txt \
	    --config $(BUILD)/checks/cases/srr_top_eco1_one_more.toml --check > $(BUILD)/checks/cases/frozen_except.log 2>&1; then \
	    echo "eco1-frozen-except-case: the check passed a list with one cell more"; exit 1; fi
	@grep -q "differ from" $(BUILD)/checks/cases/frozen_except.log || \
	    { cat $(BUILD)/checks/cases/frozen_except.log; echo "eco1-frozen-except-case: it failed for another reason"; exit 1; }
	@echo "eco1-frozen-except-case: fails on a list with one cell more than the patch removed, as it must"

# BENCH CASES
# Each faulty copy of the patched RTL under eco/eco1/cases must fail the
# frame run with the check's own message. Each case builds the bench of a
# copy of the patched tree in Verilator, about three minutes a case.
ECO1_CASES_BUILD := $(BUILD)/eco1-cases
eco1_case_message_eco1_last_point_uncounted := FRAME_FLAGS reads .* after frame 1, expected
eco1_case_message_eco1_clear_at_frame_open := FRAME_FLAGS reads .* after frame 1, expected
eco1_case_message_eco1_tag_not_stepping := FRAME_FLAGS reads .* tag 0) after frame 1, expected
eco1_case_message_eco1_copy_read_new := expected the old value
eco1_case_message_eco1_write_slverr := AXI write to 0x04c: response 10, expected 00
eco1_case_message_eco1_abandoned_counts_kept := FRAME_FLAGS reads .* after frame 6, expected
eco1_case_message_eco1_axi_reset_clears := after axi_rst_n alone, expected the kept
eco1_case_message_eco1_not_cleared_by_core_reset := expected 0x00000000 under the core-reset rule
ECO1_CASES := $(basename $(notdir $(wildcard $(ROOT)/eco/eco1/cases/*.patch)))

# $(1) case
define eco1_case_rules
.PHONY: eco1-bench-case-$(1)
eco1-bench-case-$(1): $(ECO1_TREE)/.done
	rm -rf $(ECO1_CASES_BUILD)/$(1)
	mkdir -p $(ECO1_CASES_BUILD)/$(1)
	cd $(ECO1_TREE) && cp -r $(ECO1_TREE_PARTS) $(ECO1_CASES_BUILD)/$(1)/
	cd $(ECO1_CASES_BUILD)/$(1) && patch -p1 -s < $(ROOT)/eco/eco1/cases/$(1).patch
	@if $(MAKE) --no-print-directory -C $(ECO1_CASES_BUILD)/$(1) BUILD=$(ECO1_CASES_BUILD)/$(1)/build \
	    bench-verilator BENCH_RUNS=test=frame > $(ECO1_CASES_BUILD)/$(1).log 2>&1; then \
	    cat $(ECO1_CASES_BUILD)/$(1).log; echo "eco1-bench-case-$(1): the frame run passed"; exit 1; fi
	@grep -q "^FAIL  test=frame" $(ECO1_CASES_BUILD)/$(1).log || \
	    { tail -20 $(ECO1_CASES_BUILD)/$(1).log; echo "eco1-bench-case-$(1): the frame run did not run"; exit 1; }
	@grep -h -m1 "$(eco1_case_message_$(1))" $(ECO1_CASES_BUILD)/$(1)/build/bench/logs/verilator-test_frame.log || \
	    { echo "eco1-bench-case-$(1): the frame run failed for another reason"; exit 1; }
	@echo "eco1-bench-case-$(1): fails the frame run on its message, as it must"
endef
$(foreach case,$(ECO1_CASES),$(eval $(call eco1_case_rules,$(case))))

# Every case runs, and the last line counts the failures.
.PHONY: eco1-bench-cases
eco1-bench-cases:
	@failed=; for case in $(ECO1_CASES); do \
	    $(MAKE) --no-print-directory eco1-bench-case-$$case || failed="$$failed $$case"; \
	done; echo "eco1-bench-cases: cases that did not fail as they must:$${failed:- none}"; test -z "$$failed"

# PICTURES
# The ECO'd top's cells and macros without the wires, and the west half of
# its south strip with the new cells highlighted (a highlight needs
# OpenROAD's GUI, here offscreen, which drew the whole die with none).
ECO1_STRIP_AREA := 0 0 2000 250
$(FLOW_BUILD)/images/srr_top_eco1_routed.png: $(ECO1_BUILD)/final.odb $(ROOT)/flow/common/picture.tcl
	@mkdir -p $(FLOW_BUILD)/images
	FLOW_VIEWS=$(TECH_VIEWS) FLOW_BLOCK_LEF="$(filter %.lef,$(block_views_srr_top))" \
	    FLOW_PICTURE_DEF=$(ECO1_BUILD)/final.def FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=1000 \
	    FLOW_PICTURE_LAYERS=false QT_QPA_PLATFORM=offscreen \
	    openroad -exit $(ROOT)/flow/common/picture.tcl > $(ECO1_BUILD)/logs/picture_routed.log 2>&1
	@test -s $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }

$(FLOW_BUILD)/images/srr_top_eco1_strip.png: $(ECO1_BUILD)/final.odb $(ROOT)/flow/common/picture.tcl
	@mkdir -p $(FLOW_BUILD)/images
	FLOW_VIEWS=$(TECH_VIEWS) FLOW_BLOCK_LEF="$(filter %.lef,$(block_views_srr_top))" \
	    FLOW_PICTURE_DEF=$(ECO1_BUILD)/final.def FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=1000 \
	    FLOW_PICTURE_AREA="$(ECO1_STRIP_AREA)" FLOW_PICTURE_HIGHLIGHT="eco1_* u_frame_flags.*" \
	    FLOW_PICTURE_LAYERS=false QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit $(ROOT)/flow/common/picture.tcl > $(ECO1_BUILD)/logs/picture_strip.log 2>&1
	@test -s $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }

.PHONY: eco1-images
eco1-images: $(FLOW_BUILD)/images/srr_top_eco1_routed.png $(FLOW_BUILD)/images/srr_top_eco1_strip.png
	mkdir -p $(ROOT)/doc/images
	cp $^ $(ROOT)/doc/images/
