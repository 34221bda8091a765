# SIGN-OFF PARASITICS
# The platform's RC settings give the cuts a tenth of the technology LEF's
# resistance, and sign-off extracts with the LEF's. The ECO extracts again
# with those, so that its repairs see the sign-off wires (run 015).
set layer_name ""
set handle [open $tech_lef]
foreach line [split [read $handle] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set layer_name $name }
    if {[regexp {^\s+RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} { set_layer_rc -via $layer_name -resistance [expr {$ohms / 1000.0}] }
    }
}
close $handle
extract_parasitics -for_timing -ext_model_file $rc_rules

# LAST REPAIRS
# Sign-off scales the wire capacitance by 1.12 at the slow corner, and the
# extraction here is nominal. Weak drivers on the long AXI and status wires
# came out of run 015 over their slew and capacitance limits and 0.48 ns
# short on the AXI read paths, so slew and capacitance are repaired with a
# 20% margin and setup with 0.3 ns. Hold comes first, at the fast corner
# with the margins of the earlier steps.
repair_design -slew_margin 20 -cap_margin 20
repair_timing_hold
repair_timing -setup -setup_margin 0.3
