FLOW_BUILD := $(BUILD)/flow
TECH_VIEWS := $(FLOW_BUILD)/tech/views.tcl
LEVELS := srr_partition srr_top
STAMP := $(ROOT)/flow/common/content_stamp.sh
CHECK_WITHDRAWN := tclsh $(ROOT)/flow/tech/check_withdrawn.tcl

RTL_FILES = $(ROOT)/rtl/srr_pkg.sv $(filter-out %/srr_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))

# Placement is timed in the functional mode.
flow_sdc = $(ROOT)/flow/constraints/$(1)_func.sdc

black_boxes_srr_partition :=
black_boxes_srr_top := srr_partition
block_views_srr_partition :=
block_views_srr_top := $(BUILD)/srr_partition/views/srr_partition.lef $(BUILD)/srr_partition/views/srr_partition_slow.lib

layout_env = FLOW_LEVEL=$(1) FLOW_STAGE_DIR=$(BUILD)/$(1) FLOW_VIEWS=$(TECH_VIEWS) \
    FLOW_SDC=$(call flow_sdc,$(1)) FLOW_BLOCK_DIR=$(BUILD)

.PHONY: tech synth place outline check-withdrawn-case FORCE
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
    $(BUILD)/$(1)/2_3_grid.odb $(ROOT)/flow/common/global_place.tcl))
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

# The top places against the partition's views from its placed database.
$(eval $(call stage_rules,srr_partition,3_4_views,abstract.tcl,\
    $(BUILD)/srr_partition/3_3_place.odb $(ROOT)/flow/common/abstract.tcl))
$(block_views_srr_top): $(BUILD)/srr_partition/3_4_views.odb

synth: $(foreach level,$(LEVELS),synth-$(level))

# Both outlines from the two levels' synthesized counts; the sites and rows
# it prints go into each level's setup by hand.
outline: $(BUILD)/srr_partition/1_synth.v $(BUILD)/srr_top/1_synth.v
	tclsh $(ROOT)/flow/common/outline.tcl $(BUILD)/srr_partition/synth_counts.txt \
	    $(BUILD)/srr_top/synth_counts.txt $(FLOW_BUILD)/tech/views.mk
place: $(foreach level,$(LEVELS),place-$(level))
