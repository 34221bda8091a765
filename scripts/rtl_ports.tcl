# The kit's cells and macros are read as black boxes, so that the RTL
# elaborates down to its wrappers.
source $::env(HANDOFF_TECH_VIEWS)
yosys read_liberty -lib $cell_lib_slow
foreach lib $macro_lib_slow { yosys read_liberty -lib $lib }

yosys read_slang {*}$::env(HANDOFF_RTL) --top $::env(HANDOFF_LEVEL)
yosys tee -q -o $::env(HANDOFF_PORTS) portlist $::env(HANDOFF_LEVEL)
