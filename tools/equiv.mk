# EQUIVALENCE OF THE LAST NETLIST AND THE RTL
# gatesyn writes the RTL as the reference, and eqcheck proves each level's
# final netlist against it with the scan enable held at 0. The scan outputs
# come off both, since only the netlist drives them. The partition is a box at
# the top, proved at its own level, and the memories are boxes at both.
# eqcheck refuses inputs in its working folder and paths through a link, so
# each level runs in the build's real folder with its inputs one below.
REF_TOOL := gatesyn
EQUIV_TOOL := eqcheck
EQUIV_BUILD = $(realpath $(BUILD))/equiv
EQUIV_WALL_S := 1200
EQUIV_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

equiv_macros_srr_partition := RM_IHPSG13_2P_512x32_c2_bm_bist
equiv_macros_srr_top := RM_IHPSG13_1P_1024x32_c2_bm_bist
equiv_boxes_srr_partition :=
equiv_boxes_srr_top := srr_partition
equiv_clocks_srr_partition := 'clk'
equiv_clocks_srr_top := 'clk', 'axi_clk'
# Several clocks: pulses on clocks and resets are left to the timer.
equiv_clock_rule_srr_partition :=
equiv_clock_rule_srr_top := control_rule: off

equiv_libs = $(EQUIV_CELL_LIB) $(foreach macro,$(equiv_macros_$(1)),$(realpath $(FLOW_BUILD))/tech/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: equiv $(foreach level,$(LEVELS),equiv-$(level))

# $(call equiv_rules,NAME,LEVEL,NETLIST,RTL_FILES): NAME's netlist against
# the RTL, with LEVEL's macros, boxes and clocks.
define equiv_rules
equiv-$(1): $(3) $(ROOT)/tools/equiv_job.yaml.in
	rm -rf $(EQUIV_BUILD)/$(1)
	mkdir -p $(EQUIV_BUILD)/$(1)/in
	$(REF_TOOL) ref --top $(2) $(foreach lib,$(call equiv_libs,$(2)),--lib $(lib)) \
	    $(foreach box,$(equiv_boxes_$(2)),--blackbox $(box)) --remove-port scan_out \
	    --findings $(EQUIV_BUILD)/$(1)/in/findings.txt -o $(EQUIV_BUILD)/$(1)/in/ref.v $(4) \
	    > $(EQUIV_BUILD)/$(1)/reference.log 2>&1 || { tail -20 $(EQUIV_BUILD)/$(1)/reference.log; exit 1; }
	sed -e '/^    scan_out,$$$$/d' -e 's/^ output \(\[[0-9]*:0\] \)\{0,1\}scan_out;/ wire \1scan_out;/' \
	    $(3) > $(EQUIV_BUILD)/$(1)/in/net.v
	@grep -q '^ wire .*scan_out;' $(EQUIV_BUILD)/$(1)/in/net.v || { echo "equiv-$(1): no scan_out port taken off the netlist"; exit 1; }
	sed -e "s|@TOP@|$(2)|" -e "s|@LIBS@|$(foreach lib,$(call equiv_libs,$(2)),'$(lib)',)|" -e "s|,]|]|" \
	    -e "s|@CLOCKS@|$(equiv_clocks_$(2))|" -e "s|@CLOCK_RULE@|$(equiv_clock_rule_$(2))|" \
	    -e "s|@WALL_S@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(FLOW_THREADS)|" \
	    $(ROOT)/tools/equiv_job.yaml.in > $(EQUIV_BUILD)/$(1)/job.yaml
	cd $(EQUIV_BUILD)/$(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$$$?; \
	    grep -h "Verdict" run.log || tail -5 run.log; \
	    test $$$$status -eq 0 || { echo "equiv-$(1): not proved (exit $$$$status)"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level),$(level),$(BUILD)/$(level)/final.v,$(RTL_FILES))))

equiv: $(foreach level,$(LEVELS),equiv-$(level))
