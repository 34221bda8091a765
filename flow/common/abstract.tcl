source [file join [file dirname [info script]] session.tcl]
open_stage 3_3_place

# The top places against these views until the block is routed. The timing
# view is written from this session alone, which holds one corner.
file mkdir $stage_dir/views
write_abstract_lef -bloat_occupied_layers $stage_dir/views/$level.lef
write_timing_model -library_name ${level}_slow $stage_dir/views/${level}_slow.lib

save_stage 3_4_views
