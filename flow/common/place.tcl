source [file join [file dirname [info script]] session.tcl]
open_stage 3_2_stitch
set_dont_use $repair_dont_use

# PORT BUFFERS
# Every port that switches gets a buffer between its pin and the logic.
# buffer_ports leaves out clock inputs, which the tree buffers, and inputs
# under case analysis, which get theirs here. An output's buffer drives the
# wire beyond the pin too, which at a partition can cross the top. Inputs
# that run straight into a partition keep theirs too: at the top they stand
# in the rows of the 20 um north margin and of the south strip.
buffer_ports -inputs
if {![info exists output_buffer_cell]} { set output_buffer_cell sg13g2_buf_4 }
buffer_ports -outputs -buffer_cell $output_buffer_cell
foreach name $held_inputs {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -buffer_name ${name}_port -net_name ${name}_port
}

# OUTPUT BUFFERS AT PINS
# Each output's buffer stays as placed at its pin, with nothing between it
# and the pin. Resized to buf_1 by later repairs, or behind hold cells
# placed up to 137 um away, the last drivers charged port wires that the
# Liberty views leave out, and their output arcs ran up to 0.094 ns short
# (run 018). Hold delay for the outputs then goes in ahead of the buffer.
drivers_to_output_pins
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $drivers] != 1 || [[[[lindex $drivers 0] getInst] getMaster] getName] ne $output_buffer_cell} continue
    set_dont_touch [get_cells [[[lindex $drivers 0] getInst] getName]]
    set_dont_touch [get_nets [$net getName]]
}

# REPAIR
# The functional constraints hold the scan enable at 0, which leaves its net
# out of repair. It is freed for the repair alone, so that it gets a buffer
# tree like any other net of that fanout.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# LEGALIZE
detailed_placement
check_placement

save_stage 3_3_place

# REPORTS
source $flow_root/common/placed_report.tcl
