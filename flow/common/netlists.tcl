source [file join [file dirname [info script]] session.tcl]

# The netlist without supplies is the final stage's own; this one adds the
# supply pins of every cell, macro and block.
read_db $stage_dir/final.odb
write_verilog -include_pwr_gnd $stage_dir/final_pg.v
