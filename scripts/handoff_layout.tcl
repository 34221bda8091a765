# LAYOUT AND PARASITICS
# A level's routed layout at one corner, with its blocks' views.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef { read_lef $lef }
foreach lef $::env(HANDOFF_BLOCK_LEFS) { read_lef $lef }
read_def $::env(HANDOFF_DEF)
read_liberty [set cell_lib_$corner]
foreach lib [set macro_lib_$corner] { read_liberty $lib }
foreach lib $::env(HANDOFF_BLOCK_LIBS) { read_liberty $lib }
read_spef $::env(HANDOFF_SPEF)
