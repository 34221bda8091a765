include $(ROOT)/tools/checks.mk

CHECK_PYTHON ?= python3
CHECK_LEVELS := srr_partition srr_top
PARTITION_INSTANCES := u_part0 u_part1 u_part2 u_part3

# TOP UNDER TEST
# Every step reads the top's layout from TOP_BUILD and writes to
# CHECKS_BUILD, so that a second layout of the top, with the same file names
# but for its extractions (TOP_SPEF_NAME), runs through the same rules. The
# RTL reset check reads CHECK_RTL_DIR, the package first.
TOP_BUILD := $(BUILD)/srr_top
TOP_SPEF_NAME := srr_top
CHECKS_BUILD := $(BUILD)/checks
CHECK_RTL_DIR := $(ROOT)/rtl
CHECK_RTL_FILES = $(CHECK_RTL_DIR)/srr_pkg.sv $(filter-out %/srr_pkg.sv,$(sort $(wildcard $(CHECK_RTL_DIR)/*.sv)))
CHECK_RTL_NAME := srr_top RTL
level_build_srr_partition := $(BUILD)/srr_partition
level_build_srr_top = $(TOP_BUILD)

# MODELS
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_MODELS := $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v
MACRO_MODELS := $(ROOT)/tb/sram_trace_pkg.sv $(ROOT)/tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
    $(ROOT)/tb/models/RM_IHPSG13_1P_1024x32_c2_bm_bist.sv

# FINAL VIEWS
# The router's flow leaves each level's final netlist beside the final
# layout. Each corner is timed on its own extraction, which the flow writes
# from the final DEF with the technology LEF's cut resistances and the
# corner's capacitance factor, as sign-off extracts it.
final_netlist = $(level_build_$(1))/final.v
TIMING_CORNERS := slow fast
FINAL_SPEF_srr_partition_slow ?= $(BUILD)/srr_partition/parasitics/srr_partition_slow.spef
FINAL_SPEF_srr_partition_fast ?= $(BUILD)/srr_partition/parasitics/srr_partition_fast.spef
FINAL_SPEF_srr_top_slow ?= $(TOP_BUILD)/parasitics/$(TOP_SPEF_NAME)_slow.spef
FINAL_SPEF_srr_top_fast ?= $(TOP_BUILD)/parasitics/$(TOP_SPEF_NAME)_fast.spef
final_spef_files = $(foreach corner,$(TIMING_CORNERS),$(FINAL_SPEF_$(1)_$(corner)))
final_spefs = $(foreach level,$(CHECK_LEVELS),$(foreach corner,$(TIMING_CORNERS),$(level):$(corner)=$(FINAL_SPEF_$(level)_$(corner))))

# A level whose layout is routed has its corner extractions made before it
# is timed. Until then flat timing reads the placed netlist alone.
routed_spef_files = $(if $(wildcard $(call final_netlist,$(1))),$(call final_spef_files,$(1)))

# LAYOUT NETLISTS
# Until a level has its final netlist, the scan shift, the reset check and
# flat timing take a netlist written from its placed layout.
layout_stage = $(if $(wildcard $(call final_netlist,$(1))),final,3_3_place)
layout_netlist = $(if $(wildcard $(call final_netlist,$(1))),$(call final_netlist,$(1)),$(CHECKS_BUILD)/netlists/$(1)_3_3_place.v)
block_lef_srr_partition :=
block_lef_srr_top := $(BUILD)/srr_partition/views/srr_partition.lef

define placed_netlist_rule
$(CHECKS_BUILD)/netlists/$(1)_3_3_place.v: $(level_build_$(1))/3_3_place.def $(ROOT)/scripts/scan_shift_netlist.tcl
	@mkdir -p $$(@D)
	CHECK_VIEWS=$(TECH_VIEWS) CHECK_BLOCK_LEF="$(block_lef_$(1))" CHECK_DEF=$$< CHECK_NETLIST=$$@ \
	    $(subst {script},$(ROOT)/scripts/scan_shift_netlist.tcl,$(LAYOUT_READER)) \
	    > $$(@D)/$(1).log 2>&1 || { tail -20 $$(@D)/$(1).log; exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call placed_netlist_rule,$(level))))

.PHONY: signoff-scripts signoff-scripts-cases scan-shift scan-capture reset-xcheck flat-timing clock-report boundary-timing
.PHONY: $(foreach level,$(CHECK_LEVELS),scan-shift-$(level) scan-capture-$(level))
.PHONY: reset-xcheck-rtl reset-xcheck-synthesized reset-xcheck-layout
.PHONY: check-scan-shift-case check-scan-capture-case check-reset-xcheck-case check-flat-timing-case check-clock-report-case \
    check-boundary-timing-case check-scan-enable-case

# SCAN SHIFT
# At the top every chain that passes a partition instance is as long as its
# own flops and the partition's chain together.
scan_shift_block_srr_partition :=
scan_shift_block_srr_top := --block-netlist $(call layout_netlist,srr_partition) \
    --block-chains $(BUILD)/srr_partition/reports/scan_chains.txt

define scan_shift_rule
scan-shift-$(1): $(call layout_netlist,$(1)) $(if $(scan_shift_block_$(1)),$(call layout_netlist,srr_partition))
	$(CHECK_PYTHON) $(ROOT)/scripts/scan_shift.py --level $(1) --stage "$(call layout_stage,$(1)) netlist" \
	    --netlist $(call layout_netlist,$(1)) --chains $(level_build_$(1))/reports/scan_chains.txt \
	    $(scan_shift_block_$(1)) --models $(CELL_MODELS) $(MACRO_MODELS) \
	    --bench $(ROOT)/scripts/scan_shift_tb.sv --simulator '$(GATE_SIM)' --work $(CHECKS_BUILD)/scan_shift
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_shift_rule,$(level))))

scan-shift: $(foreach level,$(CHECK_LEVELS),scan-shift-$(level))

# SCAN CAPTURE
# Only the top has reset synchronizers. The partition takes its reset from the
# top's core synchronizer, and its flops are watched again inside the top.
reset_synchronizers_srr_partition :=
reset_synchronizers_srr_top := u_core_reset u_axi_reset

define scan_capture_rule
scan-capture-$(1): $(call layout_netlist,$(1)) $(if $(scan_shift_block_$(1)),$(call layout_netlist,srr_partition))
	$(CHECK_PYTHON) $(ROOT)/scripts/scan_shift.py --capture --level $(1) --stage "$(call layout_stage,$(1)) netlist" \
	    --netlist $(call layout_netlist,$(1)) --chains $(level_build_$(1))/reports/scan_chains.txt \
	    $(scan_shift_block_$(1)) --synchronizers $(reset_synchronizers_$(1)) --models $(CELL_MODELS) $(MACRO_MODELS) \
	    --bench $(ROOT)/scripts/scan_capture_tb.sv --simulator '$(GATE_SIM)' --work $(CHECKS_BUILD)/scan_capture
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_capture_rule,$(level))))

scan-capture: $(foreach level,$(CHECK_LEVELS),scan-capture-$(level))

# RESET X-CHECK
reset_xcheck = $(CHECK_PYTHON) $(ROOT)/scripts/reset_xcheck.py --bench $(ROOT)/scripts/reset_xcheck_tb.sv \
    --work $(CHECKS_BUILD)/reset_xcheck

reset-xcheck-rtl:
	$(reset_xcheck) --label rtl --simulator '$(RTL_SIM)' --files $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_RTL_FILES) \
	    --inputs "$(CHECK_RTL_NAME)"

reset-xcheck-synthesized:
	$(reset_xcheck) --label synthesized --simulator '$(GATE_SIM)' --files $(CELL_MODELS) $(MACRO_MODELS) \
	    $(BUILD)/srr_partition/1_synth.v $(TOP_BUILD)/1_synth.v --inputs "synthesized netlists"

reset-xcheck-layout: $(foreach level,$(CHECK_LEVELS),$(call layout_netlist,$(level)))
	$(reset_xcheck) --label layout --simulator '$(GATE_SIM)' --files $(CELL_MODELS) $(MACRO_MODELS) $^ \
	    --inputs "netlists of srr_partition $(call layout_stage,srr_partition) and srr_top $(call layout_stage,srr_top)"

reset-xcheck: reset-xcheck-rtl reset-xcheck-synthesized reset-xcheck-layout

# FLAT TIMING
flat_timing = $(CHECK_PYTHON) $(ROOT)/scripts/flat_timing.py --views $(TECH_VIEWS) \
    --final $(call final_netlist,srr_partition) $(call final_netlist,srr_top) --final-spef $(final_spefs) \
    --layout $(call layout_netlist,srr_partition) $(call layout_netlist,srr_top) \
    --layout-stages $(foreach level,$(CHECK_LEVELS),$(level)=$(call layout_stage,$(level))) \
    --instances $(PARTITION_INSTANCES) --timer '$(TIMER)' --script $(ROOT)/scripts/flat_timing.tcl

# Every mode holds scan_en by case analysis, so a scene of its own times its
# switch: the shift constraints with scan_en free, given the shift-mode input
# budget of the top's sign-off configuration, to every scan enable of a flop
# and every test enable of a clock gate. The script writes that copy of the
# SDC into its work folder.
scan_enable_scene = --scan-enable $(ROOT)/flow/constraints/srr_top_shift.sdc --port-budgets $(ROOT)/signoff/srr_top.toml

flat-timing: $(foreach level,$(CHECK_LEVELS),$(call layout_netlist,$(level)) $(call routed_spef_files,$(level)))
	$(flat_timing) --work $(CHECKS_BUILD)/flat_timing \
	    --sdc func=$(ROOT)/flow/constraints/srr_top_func.sdc shift=$(ROOT)/flow/constraints/srr_top_shift.sdc \
	    $(scan_enable_scene)

# CLOCK REPORT
# Measured on the final layouts only: the partition alone, and the top flat
# with the partition's netlist and parasitics in every instance, each corner
# on its own extraction.
# Sinks reported again as a group of their own, such as an ECO's flops.
CLOCK_NEW_SINKS ?=
clock_report = $(CHECK_PYTHON) $(ROOT)/scripts/clock_report.py --views $(TECH_VIEWS) \
    --instances $(PARTITION_INSTANCES) --timer '$(TIMER)' --script $(ROOT)/scripts/clock_report.tcl

clock-report: $(foreach level,$(CHECK_LEVELS),$(call final_spef_files,$(level)))
	$(clock_report) --work $(CHECKS_BUILD)/clock_report --new-sinks '$(CLOCK_NEW_SINKS)' \
	    --netlist $(foreach level,$(CHECK_LEVELS),$(level)=$(call final_netlist,$(level))) --spef $(final_spefs) \
	    --sdc $(foreach level,$(CHECK_LEVELS),$(foreach mode,func shift,$(level):$(mode)=$(ROOT)/flow/constraints/$(level)_$(mode).sdc))

# BOUNDARY PATHS
# The worst paths across a partition boundary, flat beside the top alone
# with the partition's committed views, as sign-off times the top, and the
# partition alone with the port budgets of its own SDC. The top alone is
# judged through the partition's view of each mode, and timed for
# information through the functional one, which sign-off reads in every mode.
level_sdcs = $(foreach level,$(CHECK_LEVELS),$(foreach mode,$(1),$(level):$(mode)=$(ROOT)/flow/constraints/$(level)_$(mode).sdc))
boundary_view_func := srr_partition
boundary_view_shift := srr_partition_shift
boundary_timing = $(CHECK_PYTHON) $(ROOT)/scripts/boundary_timing.py --views $(TECH_VIEWS) \
    --netlist $(foreach level,$(CHECK_LEVELS),$(level)=$(call final_netlist,$(level))) --spef $(final_spefs) \
    --block-lib $(foreach mode,func shift,$(foreach corner,$(TIMING_CORNERS),\
        $(mode):$(corner)=$(COMMITTED_VIEWS)/$(boundary_view_$(mode))_$(corner).lib)) \
    --signoff-lib $(foreach corner,$(TIMING_CORNERS),$(corner)=$(COMMITTED_VIEWS)/srr_partition_$(corner).lib) \
    --instances $(PARTITION_INSTANCES) --timer '$(TIMER)' --script $(ROOT)/scripts/boundary_timing.tcl

boundary-timing: $(foreach level,$(CHECK_LEVELS),$(call final_spef_files,$(level)))
	$(boundary_timing) --work $(CHECKS_BUILD)/boundary_timing --sdc $(call level_sdcs,func shift)

# PARTITION ABSTRACT
# The committed abstract against the partition's layout: every pin reached
# at its layer's spacing, and every piece of the partition's metal under an
# obstruction, but for each pin's own wire within its clearance.
abstract_layout := --gds $(BUILD)/srr_partition/final.gds --topcell srr_partition

.PHONY: check-abstract check-abstract-cover-case
check-abstract: $(BUILD)/srr_partition/final.gds
	$(CHECK_ABSTRACT) --lef $(COMMITTED_VIEWS)/srr_partition.lef $(abstract_layout)

# ALL SCRIPTS
# Every script runs even after one fails, and the last line names the failures.
SIGNOFF_SCRIPT_STEPS := $(foreach level,$(CHECK_LEVELS),scan-shift-$(level) scan-capture-$(level)) \
    reset-xcheck-rtl reset-xcheck-synthesized reset-xcheck-layout flat-timing clock-report boundary-timing check-abstract

signoff-scripts:
	@failed=; \
	for step in $(SIGNOFF_SCRIPT_STEPS); do \
	    $(MAKE) --no-print-directory -s $$step || failed="$$failed $$step"; \
	done; \
	echo "signoff scripts failed:$${failed:- none}"; \
	test -z "$$failed"

# SECOND TOP
# The steps that read the top's sources or layout, run on the top in
# TOP_BUILD, and the floorplan and scan check on its final DEF. The
# partitions' own steps stay with the release run, since a second top keeps
# the release partitions.
TOP_SCRIPT_STEPS := scan-shift-srr_top scan-capture-srr_top reset-xcheck-rtl reset-xcheck-synthesized \
    reset-xcheck-layout flat-timing clock-report boundary-timing check-floorplan-top

.PHONY: check-floorplan-top top-scripts signoff-scripts-eco1
check-floorplan-top:
	$(CHECK_FLOORPLAN) --level srr_top --def $(TOP_BUILD)/final.def --views $(TECH_VIEWS) --settings $(ROOT)/flow/srr_top/setup.tcl \
	    --pending $(ROOT)/signoff/pending $(block_args_srr_top)

top-scripts:
	@failed=; \
	for step in $(TOP_SCRIPT_STEPS); do \
	    $(MAKE) --no-print-directory -s $$step || failed="$$failed $$step"; \
	done; \
	echo "top scripts on $(TOP_BUILD) failed:$${failed:- none}"; \
	test -z "$$failed"

# ECO 1
# Its layout keeps the top's file names and module name, and its patched RTL
# stands in a copy of the tree. Its final stage is the top's own, which names
# the extractions after the level unless they are renamed after the folder.
# ECO1_BUILD and ECO1_RTL_DIR stand in mk/eco1.mk.
ECO1_SPEF_NAME ?= $(if $(wildcard $(ECO1_BUILD)/parasitics/srr_top_eco1_slow.spef),srr_top_eco1,srr_top)
ECO1_CHECKS_BUILD := $(BUILD)/checks/srr_top_eco1

signoff-scripts-eco1:
	@$(MAKE) --no-print-directory top-scripts TOP_BUILD=$(ECO1_BUILD) TOP_SPEF_NAME=$(ECO1_SPEF_NAME) \
	    CHECKS_BUILD=$(ECO1_CHECKS_BUILD) CHECK_RTL_DIR=$(ECO1_RTL_DIR) CHECK_RTL_NAME="srr_top RTL of ECO 1" \
	    CLOCK_NEW_SINKS='u_frame_flags.*' 

# BAD INPUTS
# Each script must fail on its case under tests/cases, for the case's reason.
CASES_BUILD := $(CHECKS_BUILD)/cases
expect_failure = if $(1) > $(CASES_BUILD)/$(2).log 2>&1; then \
        cat $(CASES_BUILD)/$(2).log; echo "$(2): the script passed its bad input"; exit 1; fi; \
    grep -q $(3) $(CASES_BUILD)/$(2).log || { cat $(CASES_BUILD)/$(2).log; \
        echo "$(2): the script failed for another reason"; exit 1; }; \
    tail -1 $(CASES_BUILD)/$(2).log; echo "$(2): fails on its bad input, as it must"

# a partition netlist with one scan input cut
check-scan-shift-case: $(call layout_netlist,srr_partition)
	@mkdir -p $(CASES_BUILD)
	sed -f $(ROOT)/tests/cases/check_scan_shift_cut.sed $< > $(CASES_BUILD)/srr_partition_cut.v
	@cmp -s $< $(CASES_BUILD)/srr_partition_cut.v && { echo "check-scan-shift-case: nothing was cut"; exit 1; } || true
	@$(call expect_failure,$(CHECK_PYTHON) $(ROOT)/scripts/scan_shift.py --level srr_partition \
	    --stage "$(call layout_stage,srr_partition) netlist with one scan input cut" \
	    --netlist $(CASES_BUILD)/srr_partition_cut.v --chains $(BUILD)/srr_partition/reports/scan_chains.txt \
	    --models $(CELL_MODELS) $(MACRO_MODELS) --bench $(ROOT)/scripts/scan_shift_tb.sv \
	    --simulator '$(GATE_SIM)' --work $(CASES_BUILD)/scan_shift,check-scan-shift-case,"passes no pattern")

# a top netlist whose core reset bypass follows scan_en, so it is open in capture
check-scan-capture-case: $(call layout_netlist,srr_top) $(call layout_netlist,srr_partition)
	@mkdir -p $(CASES_BUILD)
	sed -f $(ROOT)/tests/cases/check_scan_capture_bypass.sed $< > $(CASES_BUILD)/srr_top_shift_bypass.v
	@cmp -s $< $(CASES_BUILD)/srr_top_shift_bypass.v && { echo "check-scan-capture-case: no bypass was changed"; exit 1; } || true
	@$(call expect_failure,$(CHECK_PYTHON) $(ROOT)/scripts/scan_shift.py --capture --level srr_top \
	    --stage "$(call layout_stage,srr_top) netlist with the core reset bypass on scan_en" \
	    --netlist $(CASES_BUILD)/srr_top_shift_bypass.v --chains $(TOP_BUILD)/reports/scan_chains.txt \
	    $(scan_shift_block_srr_top) --synchronizers $(reset_synchronizers_srr_top) --models $(CELL_MODELS) $(MACRO_MODELS) \
	    --bench $(ROOT)/scripts/scan_capture_tb.sv --simulator '$(GATE_SIM)' \
	    --work $(CASES_BUILD)/scan_capture,check-scan-capture-case,"reset pin changes away from 1")

# the AXI registers with the reset of one flop removed
check-reset-xcheck-case:
	@mkdir -p $(CASES_BUILD)
	patch -s -o $(CASES_BUILD)/axi_regs.sv $(ROOT)/rtl/axi_regs.sv $(ROOT)/tests/cases/check_reset_xcheck_aw_full.patch
	@$(call expect_failure,$(reset_xcheck) --label rtl_aw_full_without_reset --simulator '$(RTL_SIM)' \
	    --files $(CELL_MODELS) $(MACRO_MODELS) $(filter-out %/axi_regs.sv,$(RTL_FILES)) $(CASES_BUILD)/axi_regs.sv \
	    --work $(CASES_BUILD)/reset_xcheck,check-reset-xcheck-case,"s_axi_awready unknown")

# the top's functional constraints with the core period tightened
check-flat-timing-case: $(foreach level,$(CHECK_LEVELS),$(call layout_netlist,$(level)))
	@mkdir -p $(CASES_BUILD)
	sed -f $(ROOT)/tests/cases/check_flat_timing_period.sed $(ROOT)/flow/constraints/srr_top_func.sdc \
	    > $(CASES_BUILD)/srr_top_func_tight.sdc
	@cmp -s $(ROOT)/flow/constraints/srr_top_func.sdc $(CASES_BUILD)/srr_top_func_tight.sdc && \
	    { echo "check-flat-timing-case: the period was not changed"; exit 1; } || true
	@$(call expect_failure,$(flat_timing) --work $(CASES_BUILD)/flat_timing --corners slow \
	    --sdc func=$(CASES_BUILD)/srr_top_func_tight.sdc,check-flat-timing-case,"negative slack in setup func/slow")

# scan_en given an input delay of 36 ns at the slow corner, which leaves 4 ns
# of the scan period for its tree to every scan enable
check-scan-enable-case: $(foreach level,$(CHECK_LEVELS),$(call layout_netlist,$(level)) $(call routed_spef_files,$(level)))
	@mkdir -p $(CASES_BUILD)
	@$(call expect_failure,$(flat_timing) --work $(CASES_BUILD)/flat_timing_scan_enable --corners slow \
	    $(scan_enable_scene) --scan-enable-input 0.0 36.0,check-scan-enable-case,"^flat_timing: FAIL. negative slack in scan_en setup/slow;")

# a clock-path slew limit of 20 ps on the partition
check-clock-report-case: $(call layout_netlist,srr_partition)
	@mkdir -p $(CASES_BUILD)
	@$(call expect_failure,$(clock_report) --work $(CASES_BUILD)/clock_report --corners slow --no-parasitics \
	    --layout "$(call layout_stage,srr_partition) layout" --netlist srr_partition=$< \
	    --sdc srr_partition:func=$(ROOT)/tests/cases/check_clock_report_slew.sdc,check-clock-report-case,"over the slew limit")

# the functional mode at the slow corner timed once, then judged again with
# one slack of the top alone unreadable, with the end of the flat removal paths
# of the resets cut off, and with one flat setup path between registers
# made tighter than the top alone
boundary_case = $(boundary_timing) --corners slow --sdc $(call level_sdcs,func)
boundary_case_faults := unparsed section tighter
boundary_case_log_unparsed := func_slow_top.log
boundary_case_log_section := func_slow_flat.log
boundary_case_log_tighter := func_slow_flat.log
boundary_case_reason_unparsed := "unparsed line at func_slow_top.log"
boundary_case_reason_section := "no complete section paths reset removal"
boundary_case_reason_tighter := "flat timing tighter than the top alone at func/slow register_register setup 1"
check-boundary-timing-case: $(foreach level,$(CHECK_LEVELS),$(call final_spef_files,$(level)))
	@rm -rf $(CASES_BUILD)/boundary_timing $(foreach fault,$(boundary_case_faults),$(CASES_BUILD)/boundary_timing_$(fault))
	@mkdir -p $(CASES_BUILD)
	@$(boundary_case) --work $(CASES_BUILD)/boundary_timing > $(CASES_BUILD)/boundary_timing_good.log 2>&1 || \
	    { cat $(CASES_BUILD)/boundary_timing_good.log; echo "check-boundary-timing-case: the good run fails"; exit 1; }
	@for fault in $(boundary_case_faults); do \
	    cp -r $(CASES_BUILD)/boundary_timing $(CASES_BUILD)/boundary_timing_$$fault || exit 1; \
	done
	sed -i -f $(ROOT)/tests/cases/check_boundary_timing_unparsed.sed \
	    $(CASES_BUILD)/boundary_timing_unparsed/$(boundary_case_log_unparsed)
	sed -i -f $(ROOT)/tests/cases/check_boundary_timing_section.sed \
	    $(CASES_BUILD)/boundary_timing_section/$(boundary_case_log_section)
	sed -i -f $(ROOT)/tests/cases/check_boundary_timing_tighter.sed \
	    $(CASES_BUILD)/boundary_timing_tighter/$(boundary_case_log_tighter)
	@$(foreach fault,$(boundary_case_faults),\
	    cmp -s $(CASES_BUILD)/boundary_timing/$(boundary_case_log_$(fault)) \
	        $(CASES_BUILD)/boundary_timing_$(fault)/$(boundary_case_log_$(fault)) && \
	        { echo "check-boundary-timing-case: $(fault) changed nothing"; exit 1; } || true;)
	@$(foreach fault,$(boundary_case_faults),$(call expect_failure,$(boundary_case) --from-logs \
	    --work $(CASES_BUILD)/boundary_timing_$(fault),check-boundary-timing-case-$(fault),$(boundary_case_reason_$(fault)));)

# the committed abstract without its Metal5 obstructions
check-abstract-cover-case: $(BUILD)/srr_partition/final.gds
	@mkdir -p $(CASES_BUILD)
	awk '/^  OBS/ { obstructions = 1 } obstructions && /LAYER/ { skip = ($$2 == "Metal5") } \
	    !(obstructions && skip && /RECT/)' $(COMMITTED_VIEWS)/srr_partition.lef > $(CASES_BUILD)/srr_partition_no_metal5.lef
	@$(call expect_failure,$(CHECK_ABSTRACT) --lef $(CASES_BUILD)/srr_partition_no_metal5.lef \
	    $(abstract_layout),check-abstract-cover-case,"^FAIL  abstract/cover/Metal5")

signoff-scripts-cases: check-scan-shift-case check-scan-capture-case check-reset-xcheck-case check-flat-timing-case check-clock-report-case \
    check-boundary-timing-case check-abstract-cover-case check-scan-enable-case

# DEEP-MODE DRC OF THE TOP
# The kit's own runner, hierarchical, on the streamed top. It fails on the
# off-grid pin box of the kit's single-port memory (see signoff/pending).
.PHONY: top-drc-deep
top-drc-deep: $(TOP_BUILD)/final.gds
	$(CHECK_PYTHON) $(ROOT)/scripts/top_drc_deep.py --gds $< --topcell srr_top \
	    --run-dir $(CHECKS_BUILD)/top_drc_deep --parts 4
