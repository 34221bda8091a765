# SYNTHESIS AND LAYOUT
# Runs are pinned to eight threads so that they repeat exactly.
FLOW_THREADS := 8
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
PNR := $(PNR_TOOL) -threads $(FLOW_THREADS) -exit

# $(call synthesize,TOP,OUTPUT_DIR,SDC,RTL_FILES,BLACK_BOXES)
synthesize = $(SYNTH_TOOL) $(ROOT)/tools/synth.tcl -top $(1) -out $(2) -sdc $(3) \
    -rtl "$(4)" -blackbox "$(5)" -views $(TECH_VIEWS) -threads $(FLOW_THREADS)

# $(call rtl_ports,TOP,OUTPUT_JSON,RTL_FILES): the top module's ports, in the
# layout of Yosys's JSON
rtl_ports = $(SYNTH_TOOL) ports --top $(1) -o $(2) $(3)

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@poppy --version
	@eqcheck --version
