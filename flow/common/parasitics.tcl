source [file join [file dirname [info script]] session.tcl]
set corner $::env(FLOW_CORNER)
set spef [file normalize $::env(FLOW_SPEF)]

# LAYOUT
# The routed layout is read from its DEF, as sign-off reads it, so that the
# cut resistances are the technology LEF's. The flow's own database holds
# the smaller ones of the placement estimate.
read_physical_views
read_def $stage_dir/final.def

# EXTRACTION
# The rules hold one nominal model. Sign-off scales its capacitance by 1.12
# at the slow corner and by 0.88 at the fast one and keeps the resistance,
# and each corner here is written the same way.
set capacitance_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rc_rules
adjust_rc -res_factor 1.0 -cc_factor $capacitance_factor -gndc_factor $capacitance_factor

file mkdir [file dirname $spef]
write_spef $spef
