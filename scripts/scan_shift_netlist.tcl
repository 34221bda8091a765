source $::env(CHECK_VIEWS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef { read_lef $lef }
foreach lef $::env(CHECK_BLOCK_LEF) { read_lef $lef }
read_def $::env(CHECK_DEF)

# Cells with no signal pin (fill, decap) have no model and no timing.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
