FLOW_BUILD := $(BUILD)/flow
TECH_VIEWS := $(FLOW_BUILD)/tech/views.tcl
LEVELS := srr_partition srr_top
STAMP := $(ROOT)/flow/common/content_stamp.sh
CHECK_WITHDRAWN := tclsh $(ROOT)/flow/tech/check_withdrawn.tcl

RTL_FILES = $(ROOT)/rtl/srr_pkg.sv $(filter-out %/srr_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))

# Placement is timed in the functional mode.
flow_sdc = $(ROOT)/flow/constraints/$(1)_func.sdc

CORNERS := slow typ fast
views_note_srr_partition := Written by make views and copied under views/ by make views-commit
views_note_srr_top := Written by make handoff
# $(1) level, $(2) its layout's folder, $(BUILD)/LEVEL if left out
level_dir = $(if $(2),$(2),$(BUILD)/$(1))
shift_views_of = $(foreach corner,$(CORNERS),$(call level_dir,$(1),$(2))/views/$(1)_shift_$(corner).lib)
views_of = $(call level_dir,$(1),$(2))/views/$(1).lef $(foreach corner,$(CORNERS),$(call level_dir,$(1),$(2))/views/$(1)_$(corner).lib) \
    $(call shift_views_of,$(1),$(2))
spefs_of = $(foreach corner,$(CORNERS),$(call level_dir,$(1),$(2))/parasitics/$(1)_$(corner).spef)

# HAND-OFF SOURCES
# From release 1.3 the top's hand-off is the ECO'd top (Rockrose-SRR ECO 1).
handoff_dir_srr_partition := $(BUILD)/srr_partition
handoff_dir_srr_top := $(BUILD)/srr_top_eco1
handoff_sources = $(handoff_dir_$(1))/final.gds $(handoff_dir_$(1))/final.odb $(handoff_dir_$(1))/final_pg.v \
    $(call views_of,$(1),$(handoff_dir_$(1))) $(call spefs_of,$(1),$(handoff_dir_$(1)))

# The top is laid out against the partition's views as committed, so that
# both levels can be laid out side by side.
COMMITTED_VIEWS := $(ROOT)/views
committed_views_of = $(COMMITTED_VIEWS)/$(1).lef $(foreach corner,$(CORNERS),$(COMMITTED_VIEWS)/$(1)_$(corner).lib)
committed_shift_views_of = $(foreach corner,$(CORNERS),$(COMMITTED_VIEWS)/$(1)_shift_$(corner).lib)

black_boxes_srr_partition :=
black_boxes_srr_top := srr_partition
block_views_srr_partition :=
block_views_srr_top := $(call committed_views_of,srr_partition)
block_shift_views_srr_partition :=
block_shift_views_srr_top := $(call committed_shift_views_of,srr_partition)

layout_env = FLOW_LEVEL=$(1) FLOW_STAGE_DIR=$(call level_dir,$(1),$(2)) FLOW_VIEWS=$(TECH_VIEWS) \
    FLOW_SDC=$(call flow_sdc,$(1)) FLOW_BLOCK_VIEWS=$(COMMITTED_VIEWS)
# $(1) level, $(2) mode. The shift views are written from the shift SDC
# with scan_en free, so that they carry its arcs to the scan flops' enables
# and the clock gates' test enables, which the tester's switch between shift
# and capture must meet.
view_free_pins_func :=
view_free_pins_shift := scan_en
view_env = FLOW_VIEWS=$(ROOT)/flow/common/block_views.tcl FLOW_KIT_VIEWS=$(TECH_VIEWS) \
    FLOW_VIEW_BLOCKS="$(black_boxes_$(1))" FLOW_VIEW_MODE=$(2) FLOW_SDC=$(ROOT)/flow/constraints/$(1)_$(2).sdc \
    FLOW_VIEW_FREE="$(view_free_pins_$(2))"

.PHONY: tech synth place route gds views handoff images outline check-withdrawn-case FORCE
FORCE:

# A stage whose later checks fail, the withdrawn-macro check among them,
# leaves no output behind that make would take as done.
.DELETE_ON_ERROR:

# TECHNOLOGY
tech: $(TECH_VIEWS)

$(TECH_VIEWS): $(ROOT)/flow/tech/kit_views.tcl $(ROOT)/flow/tech/withdrawn_macros.txt
	tclsh $(ROOT)/flow/tech/kit_views.tcl $(FLOW_BUILD)/tech

# The withdrawn-macro check must fail on a netlist that holds the macro and
# pass on one with the legal macros whose names come close.
check-withdrawn-case:
	@if $(CHECK_WITHDRAWN) $(ROOT)/tests/cases/withdrawn_macro.v; then \
	    echo "check-withdrawn-case: the check passed a netlist with the withdrawn macro"; exit 1; fi
	$(CHECK_WITHDRAWN) $(ROOT)/tests/cases/withdrawn_lookalike.v

# SYNTHESIS
# $(1) level
define synthesis_rules
$(BUILD)/$(1)/1_synth.inputs: $(RTL_FILES) $(call flow_sdc,$(1)) $(ROOT)/tools/synth.tcl $(TECH_VIEWS) FORCE
	@mkdir -p $(BUILD)/$(1)/logs
	@$(STAMP) $$@ $(RTL_FILES) $(call flow_sdc,$(1)) $(ROOT)/tools/synth.tcl $(TECH_VIEWS)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.inputs $(ROOT)/flow/common/area_budget.tcl $(ROOT)/flow/$(1)/setup.tcl
	$(call synthesize,$(1),$(BUILD)/$(1),$(call flow_sdc,$(1)),$(RTL_FILES),$(black_boxes_$(1))) \
	    > $(BUILD)/$(1)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	tclsh $(ROOT)/flow/common/area_budget.tcl $(1) $(BUILD)/$(1)/synth_counts.txt $(BUILD)/$(1)/reports/area_budget.txt
	$(CHECK_WITHDRAWN) $$@

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
endef

# LAYOUT STAGES
# Each stage restarts only when the content of its inputs changed: its
# .inputs file is rewritten on a changed sum alone.
# $(1) level, $(2) stage, $(3) script, $(4) inputs
define stage_rules
$(BUILD)/$(1)/$(2).inputs: $(4) $(ROOT)/flow/common/session.tcl $(ROOT)/flow/$(1)/setup.tcl \
        $(call flow_sdc,$(1)) $(TECH_VIEWS) $(block_views_$(1)) FORCE
	@mkdir -p $(BUILD)/$(1)/logs
	@$(STAMP) $$@ $(4) $(ROOT)/flow/common/session.tcl $(ROOT)/flow/$(1)/setup.tcl \
	    $(call flow_sdc,$(1)) $(TECH_VIEWS) $(block_views_$(1))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs
	$(call layout_env,$(1)) $(PNR) $(ROOT)/flow/common/$(3) \
	    > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	$(CHECK_WITHDRAWN) $(BUILD)/$(1)/$(2).def
endef

define level_rules
$(eval $(call synthesis_rules,$(1)))
$(eval $(call stage_rules,$(1),2_1_floorplan,floorplan.tcl,\
    $(BUILD)/$(1)/1_synth.v $(ROOT)/flow/common/floorplan.tcl $(ROOT)/flow/common/tracks.tcl $(ROOT)/flow/$(1)/floorplan.tcl))
$(eval $(call stage_rules,$(1),2_2_scan,scan_swap.tcl,\
    $(BUILD)/$(1)/2_1_floorplan.odb $(ROOT)/flow/common/scan_swap.tcl $(ROOT)/flow/common/scan_cells.tcl))
$(eval $(call stage_rules,$(1),2_3_grid,grid.tcl,\
    $(BUILD)/$(1)/2_2_scan.odb $(ROOT)/flow/common/grid.tcl $(ROOT)/flow/$(1)/grid.tcl))
$(eval $(call stage_rules,$(1),3_1_global,global_place.tcl,\
    $(BUILD)/$(1)/2_3_grid.odb $(ROOT)/flow/common/global_place.tcl $(wildcard $(ROOT)/flow/$(1)/regions.tcl)))
$(eval $(call stage_rules,$(1),3_2_stitch,scan_stitch.tcl,\
    $(BUILD)/$(1)/3_1_global.odb $(ROOT)/flow/common/scan_stitch.tcl $(ROOT)/flow/common/scan_cells.tcl))
$(eval $(call stage_rules,$(1),3_3_place,place.tcl,\
    $(BUILD)/$(1)/3_2_stitch.odb $(ROOT)/flow/common/place.tcl $(ROOT)/flow/common/placed_report.tcl))

$(FLOW_BUILD)/images/$(1)_placed.png: $(BUILD)/$(1)/3_3_place.odb $(ROOT)/flow/common/picture.tcl
	@mkdir -p $(FLOW_BUILD)/images
	FLOW_VIEWS=$(TECH_VIEWS) FLOW_BLOCK_LEF="$(filter %.lef,$(block_views_$(1)))" \
	    FLOW_PICTURE_DEF=$(BUILD)/$(1)/3_3_place.def FLOW_PICTURE=$$@ FLOW_PICTURE_WIDTH=1600 \
	    FLOW_PICTURE_LAYERS=false QT_QPA_PLATFORM=offscreen \
	    openroad -exit $(ROOT)/flow/common/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1
	@test -s $$@

.PHONY: floorplan-$(1) place-$(1)
floorplan-$(1): $(BUILD)/$(1)/2_3_grid.odb
place-$(1): $(BUILD)/$(1)/3_3_place.odb $(FLOW_BUILD)/images/$(1)_placed.png
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))

# Both outlines from the two levels' synthesized counts; the sites and rows
# it prints are copied into each level's setup.
outline: $(BUILD)/srr_partition/1_synth.v $(BUILD)/srr_top/1_synth.v
	tclsh $(ROOT)/flow/common/outline.tcl $(BUILD)/srr_partition/synth_counts.txt \
	    $(BUILD)/srr_top/synth_counts.txt $(FLOW_BUILD)/tech/views.mk

# CLOCK TREE TO GDS
# From the tree on, the shift mode is timed and repaired beside the
# functional one.
# $(1) level
ROUTE_COMMON := $(ROOT)/flow/common/corners.tcl $(ROOT)/flow/common/stage_report.tcl
route_common = $(ROUTE_COMMON) $(ROOT)/flow/constraints/$(1)_shift.sdc
define route_rules
$(eval $(call stage_rules,$(1),4_1_cts,cts.tcl,\
    $(BUILD)/$(1)/3_3_place.odb $(ROOT)/flow/common/cts.tcl $(ROOT)/flow/common/hold_margin.tcl \
    $(call route_common,$(1)) $(ROOT)/flow/$(1)/clock.tcl))
$(eval $(call stage_rules,$(1),5_1_grt,global_route.tcl,\
    $(BUILD)/$(1)/4_1_cts.odb $(ROOT)/flow/common/global_route.tcl $(ROOT)/flow/common/hold_margin.tcl \
    $(call route_common,$(1)) $(ROOT)/flow/$(1)/route.tcl))
$(eval $(call stage_rules,$(1),5_2_route,detail_route.tcl,\
    $(BUILD)/$(1)/5_1_grt.odb $(ROOT)/flow/common/detail_route.tcl $(call route_common,$(1)) $(ROOT)/flow/$(1)/route.tcl))
$(eval $(call stage_rules,$(1),5_3_eco,eco.tcl,\
    $(BUILD)/$(1)/5_2_route.odb $(ROOT)/flow/common/eco.tcl $(ROOT)/flow/common/hold_margin.tcl \
    $(call route_common,$(1)) $(ROOT)/flow/$(1)/route.tcl $(ROOT)/flow/$(1)/eco.tcl))
$(eval $(call stage_rules,$(1),final,final.tcl,\
    $(BUILD)/$(1)/5_3_eco.odb $(ROOT)/flow/common/final.tcl $(ROOT)/flow/common/parasitics.tcl \
    $(call route_common,$(1)) $(ROOT)/flow/$(1)/route.tcl))

# The GDS merges the final DEF with the layouts of the cells, the macros
# and the hardened blocks.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $(ROOT)/flow/common/stream_gds.py $(TECH_VIEWS) \
        $(foreach block,$(black_boxes_$(1)),$(BUILD)/$(block)/final.gds)
	klayout -zz -r $(ROOT)/flow/common/stream_gds.py -rd def_file=$(BUILD)/$(1)/final.def -rd gds=$$@ \
	    -rd views=$(FLOW_BUILD)/tech/views.mk \
	    -rd block_lefs="$(filter %.lef,$(block_views_$(1)))" \
	    -rd block_layouts="$(foreach block,$(black_boxes_$(1)),$(BUILD)/$(block)/final.gds)" \
	    > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }
	$(CHECK_WITHDRAWN) $$@

# PICTURE
# Cells and macros without the wires, small enough for the README.
$(FLOW_BUILD)/images/$(1)_routed.png: $(BUILD)/$(1)/final.odb $(ROOT)/flow/common/picture.tcl
	@mkdir -p $(FLOW_BUILD)/images
	FLOW_VIEWS=$(TECH_VIEWS) FLOW_BLOCK_LEF="$(filter %.lef,$(block_views_$(1)))" \
	    FLOW_PICTURE_DEF=$(BUILD)/$(1)/final.def FLOW_PICTURE=$$@ FLOW_PICTURE_WIDTH=$(picture_width_$(1)) \
	    FLOW_PICTURE_LAYERS=false QT_QPA_PLATFORM=offscreen \
	    openroad -exit $(ROOT)/flow/common/picture.tcl > $(BUILD)/$(1)/logs/picture_routed.log 2>&1
	@test -s $$@
	@test $$$$(stat -c %s $$@) -lt 300000 || { echo "$$@ is over 300 KB"; exit 1; }

.PHONY: route-$(1) gds-$(1) views-$(1) handoff-$(1)
route-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
views-$(1): $(call views_of,$(1))
handoff-$(1): $(BUILD)/handoff/$(1)/.done
endef

# VIEWS, PARASITICS AND NETLISTS OF A FINAL LAYOUT
# $(1) level, $(2) the folder of its final layout
define output_rules
# VIEWS
# Each timing view is written in a session of its own, with one corner
# loaded; the abstract comes with the functional slow one, and reads the
# widths of the block's metal from its GDS. The blocks' Liberty of the same
# mode and corner is read with the kit's, so that the top's arcs run through
# the partitions.
$(call shift_views_of,$(1),$(2)): $(2)/views/$(1)_shift_%.lib: $(2)/final.odb $(ROOT)/flow/common/views.tcl \
        $(ROOT)/flow/common/block_views.tcl $(ROOT)/flow/constraints/$(1)_shift.sdc $(block_shift_views_$(1)) \
        $(2)/parasitics/$(1)_%.spef
	@mkdir -p $(2)/views
	FLOW_CORNER=$$* FLOW_VIEWS_NOTE="$(views_note_$(1))" $(call layout_env,$(1),$(2)) $(call view_env,$(1),shift) \
	    $(PNR) $(ROOT)/flow/common/views.tcl \
	    > $(2)/logs/views_shift_$$*.log 2>&1 || { tail -20 $(2)/logs/views_shift_$$*.log; exit 1; }

$(2)/views/$(1)_%.lib: $(2)/final.odb $(2)/final.gds $(ROOT)/flow/common/views.tcl \
        $(ROOT)/flow/common/abstract_clearance.py $(ROOT)/flow/common/block_views.tcl $(block_views_$(1)) \
        $(2)/parasitics/$(1)_%.spef
	@mkdir -p $(2)/views
	FLOW_CORNER=$$* FLOW_VIEWS_NOTE="$(views_note_$(1))" $(call layout_env,$(1),$(2)) $(call view_env,$(1),func) \
	    $(PNR) $(ROOT)/flow/common/views.tcl \
	    > $(2)/logs/views_$$*.log 2>&1 || { tail -20 $(2)/logs/views_$$*.log; exit 1; }
$(2)/views/$(1).lef: $(2)/views/$(1)_slow.lib

# PARASITICS
# The final stage writes each corner's extraction from the DEF, as sign-off
# extracts it (flow/common/final.tcl).
$(2)/parasitics/$(1)_%.spef: $(2)/final.odb
	@test -s $$@ || { echo "$$@ was not written by the final stage"; exit 1; }

# NETLIST WITH SUPPLIES
$(2)/final_pg.v: $(2)/final.odb $(ROOT)/flow/common/netlists.tcl
	$(call layout_env,$(1),$(2)) $(PNR) $(ROOT)/flow/common/netlists.tcl \
	    > $(2)/logs/netlists.log 2>&1 || { tail -20 $(2)/logs/netlists.log; exit 1; }
	$(CHECK_WITHDRAWN) $$@
endef

# HAND-OFF
# $(1) level, from the folder handoff_dir_LEVEL
define handoff_rules
$(BUILD)/handoff/$(1)/.done: $(call handoff_sources,$(1))
	rm -rf $(BUILD)/handoff/$(1)
	mkdir -p $(BUILD)/handoff/$(1)
	cp $(handoff_dir_$(1))/final.gds $(BUILD)/handoff/$(1)/$(1).gds
	cp $(handoff_dir_$(1))/final.v $(BUILD)/handoff/$(1)/$(1).v
	cp $(handoff_dir_$(1))/final_pg.v $(BUILD)/handoff/$(1)/$(1)_pg.v
	cp $(call views_of,$(1),$(handoff_dir_$(1))) $(call spefs_of,$(1),$(handoff_dir_$(1))) $(BUILD)/handoff/$(1)/
	cp $$(filter %.sdc,$$^) $(BUILD)/handoff/$(1)/
	$(CHECK_WITHDRAWN) $(BUILD)/handoff/$(1)/$(1).gds $(BUILD)/handoff/$(1)/$(1).v $(BUILD)/handoff/$(1)/$(1)_pg.v
	touch $$@

endef

# The south-west corner of the top, with the AXI register file's registers
# highlighted (run 018). Highlights need OpenROAD's GUI, here offscreen.
AXI_CORNER_AREA := 0 0 1400 420
$(FLOW_BUILD)/images/srr_top_axi_corner.png: $(BUILD)/srr_top/final.odb $(ROOT)/flow/common/picture.tcl
	@mkdir -p $(FLOW_BUILD)/images
	FLOW_VIEWS=$(TECH_VIEWS) FLOW_BLOCK_LEF="$(filter %.lef,$(block_views_srr_top))" \
	    FLOW_PICTURE_DEF=$(BUILD)/srr_top/final.def FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=1000 \
	    FLOW_PICTURE_AREA="$(AXI_CORNER_AREA)" FLOW_PICTURE_HIGHLIGHT="u_axi_regs.*" \
	    FLOW_PICTURE_LAYERS=false QT_QPA_PLATFORM=offscreen \
	    openroad -gui -exit $(ROOT)/flow/common/picture.tcl > $(BUILD)/srr_top/logs/picture_axi_corner.log 2>&1
	@test -s $@

picture_width_srr_partition := 350
picture_width_srr_top := 1000
$(foreach level,$(LEVELS),$(eval $(call route_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call output_rules,$(level),$(BUILD)/$(level))))
$(eval $(call output_rules,srr_top,$(BUILD)/srr_top_eco1))
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

place: $(foreach level,$(LEVELS),place-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
gds: $(foreach level,$(LEVELS),gds-$(level))
views: views-srr_partition

# COMMITTED VIEWS
# The routed partition's views, copied under views/ for the top's flow and
# for the hand-off, the shift views for the top's shift views and timing
# comparisons. Each names on its first line the targets that write and copy
# it.
.PHONY: views-commit
views-commit: $(call views_of,srr_partition)
	mkdir -p $(COMMITTED_VIEWS)
	@for view in $^; do \
	    head -1 $$view | grep -q "make views-commit" || { echo "$$view does not name its targets"; exit 1; }; \
	done
	cp $^ $(COMMITTED_VIEWS)/

# Every hand-off file of both levels with its size and sum.
$(BUILD)/handoff/manifest.txt: $(foreach level,$(LEVELS),$(BUILD)/handoff/$(level)/.done)
	cd $(BUILD)/handoff && for file in $$(find $(LEVELS) -type f ! -name .done | sort); do \
	    printf '%s  %10s  %s\n' $$(sha256sum $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file; \
	done > $@
handoff: $(BUILD)/handoff/manifest.txt

# INTEGRATION TABLES
# The pin, supply, obstruction and scan-chain tables of the integration
# notes, from the hand-off views.
.PHONY: integration-tables
integration-tables: $(BUILD)/handoff/manifest.txt
	$(CHECK_PYTHON) $(ROOT)/scripts/integration_tables.py --def $(handoff_dir_srr_top)/final.def \
	    --lef $(BUILD)/handoff/srr_top/srr_top.lef --netlist $(BUILD)/handoff/srr_top/srr_top.v \
	    --block-netlist $(BUILD)/handoff/srr_partition/srr_partition.v --output $(ROOT)/doc

# HAND-OFF CHECKS
# Each level's views against its DEF, GDS, netlists, RTL and own timing in
# each mode at each corner. The top is timed with the partition's hand-off
# views of the same mode.
HANDOFF_CHECKS := $(BUILD)/checks/handoff
CHECK_HANDOFF = $(CHECK_PYTHON) $(ROOT)/scripts/check_handoff.py
handoff_block_args_srr_partition :=
handoff_block_args_srr_top := --block-lef $(BUILD)/handoff/srr_partition/srr_partition.lef \
    --block-lib $(BUILD)/handoff/srr_partition/srr_partition_CORNER.lib \
    --block-shift-lib $(BUILD)/handoff/srr_partition/srr_partition_shift_CORNER.lib
check_handoff_args = --level $(1) --def $(handoff_dir_$(1))/final.def \
    $(foreach mode,func shift,$(foreach pin,$(view_free_pins_$(mode)),--free-pin $(mode):$(pin))) \
    --rtl-ports $(HANDOFF_CHECKS)/$(1)_rtl_ports.json \
    --layer-map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map --tech-views $(TECH_VIEWS) \
    --timing-script $(ROOT)/scripts/handoff_timing.tcl $(handoff_block_args_$(1)) \
    --flow-sdc-dir $(ROOT)/flow/constraints --sdc-timing-script $(ROOT)/scripts/handoff_sdc_timing.tcl

.PHONY: handoff-check handoff-check-case handoff-check-shift-case $(foreach level,$(LEVELS),handoff-check-$(level))
define handoff_check_rules
$(HANDOFF_CHECKS)/$(1)_rtl_ports.json: $(RTL_FILES)
	@mkdir -p $(HANDOFF_CHECKS)
	$(call rtl_ports,$(1),$$@,$(RTL_FILES)) > $(HANDOFF_CHECKS)/$(1)_rtl_ports.log 2>&1 \
	    || { tail -20 $(HANDOFF_CHECKS)/$(1)_rtl_ports.log; exit 1; }

handoff-check-$(1): $(BUILD)/handoff/manifest.txt $(HANDOFF_CHECKS)/$(1)_rtl_ports.json
	$$(CHECK_HANDOFF) $(call check_handoff_args,$(1)) --handoff $(BUILD)/handoff/$(1) --work $(HANDOFF_CHECKS)/$(1) \
	    | tee $(HANDOFF_CHECKS)/$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_check_rules,$(level))))

# Every level is checked even after one fails.
handoff-check:
	@status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory handoff-check-$$level || status=1; done; exit $$status

# The partition's abstract with one pin renamed must fail on the pin names.
handoff-check-case: $(BUILD)/handoff/manifest.txt $(HANDOFF_CHECKS)/srr_partition_rtl_ports.json
	@mkdir -p $(HANDOFF_CHECKS)/cases
	sed -f $(ROOT)/tests/cases/check_handoff_pin_renamed.sed $(BUILD)/handoff/srr_partition/srr_partition.lef \
	    > $(HANDOFF_CHECKS)/cases/srr_partition.lef
	@if $(CHECK_HANDOFF) $(call check_handoff_args,srr_partition) --handoff $(BUILD)/handoff/srr_partition \
	    --lef $(HANDOFF_CHECKS)/cases/srr_partition.lef --work $(HANDOFF_CHECKS)/cases \
	    > $(HANDOFF_CHECKS)/cases/pin_renamed.log; then \
	    cat $(HANDOFF_CHECKS)/cases/pin_renamed.log; echo "handoff-check-case: the check passed a renamed pin"; exit 1; fi
	@grep "^FAIL  lef/pins/names .*missing 1: res_valid; extra 1: res_valid_renamed" $(HANDOFF_CHECKS)/cases/pin_renamed.log || \
	    { cat $(HANDOFF_CHECKS)/cases/pin_renamed.log; echo "handoff-check-case: the check failed for another reason"; exit 1; }
	@echo "handoff-check-case: fails on the renamed pin, as it must"

# The partition's slow shift view with the setup of scan_en made about
# 0.09 ns short must fail on that arc alone.
handoff-check-shift-case: $(BUILD)/handoff/manifest.txt $(HANDOFF_CHECKS)/srr_partition_rtl_ports.json
	@mkdir -p $(HANDOFF_CHECKS)/shift_case
	sed -f $(ROOT)/tests/cases/check_handoff_shift_arc.sed $(BUILD)/handoff/srr_partition/srr_partition_shift_slow.lib \
	    > $(HANDOFF_CHECKS)/shift_case/srr_partition_shift_slow.lib
	@if cmp -s $(HANDOFF_CHECKS)/shift_case/srr_partition_shift_slow.lib $(BUILD)/handoff/srr_partition/srr_partition_shift_slow.lib; then \
	    echo "handoff-check-shift-case: the case left the view as it was"; exit 1; fi
	@if $(CHECK_HANDOFF) $(call check_handoff_args,srr_partition) --handoff $(BUILD)/handoff/srr_partition \
	    --liberty $(HANDOFF_CHECKS)/shift_case/srr_partition_shift_slow.lib --work $(HANDOFF_CHECKS)/shift_case \
	    > $(HANDOFF_CHECKS)/shift_case/check.log; then \
	    cat $(HANDOFF_CHECKS)/shift_case/check.log; echo "handoff-check-shift-case: the check passed the changed arc"; exit 1; fi
	@grep "^FAIL  timing/shift/slow/setup .*1 off by over 0.010, worst first: scan_en:clk:setup:-0\.[0-9]*$$" \
	    $(HANDOFF_CHECKS)/shift_case/check.log || \
	    { cat $(HANDOFF_CHECKS)/shift_case/check.log; echo "handoff-check-shift-case: no failure of scan_en's setup"; exit 1; }
	@test $$(grep -c "^FAIL" $(HANDOFF_CHECKS)/shift_case/check.log) -eq 1 || \
	    { grep "^FAIL" $(HANDOFF_CHECKS)/shift_case/check.log; echo "handoff-check-shift-case: the check failed for another reason too"; exit 1; }
	@echo "handoff-check-shift-case: fails on scan_en's setup in the shift view, as it must"

# Pictures of the routed levels for the documents.
images: $(foreach level,$(LEVELS),$(FLOW_BUILD)/images/$(level)_routed.png) $(FLOW_BUILD)/images/srr_top_axi_corner.png
	mkdir -p $(ROOT)/doc/images
	cp $^ $(ROOT)/doc/images/
