# Hold is repaired at the fast corner with a small margin everywhere, and
# with 0.1 ns more into the SRAMs, whose inputs missed sign-off with less.
# The extra margin is an uncertainty on the macros' clock pins, so it stays
# out of the constraints.
set setup_margin 0.05
set hold_margin 0.05
set macro_hold_margin 0.1

proc repair_timing_hold {} {
    set clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] in $::blocks} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked] || [string match *_CLK [[$iterm getMTerm] getName]]} {
                lappend clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set clock_pins [lsort -unique $clock_pins]
    set_clock_uncertainty -hold [expr {0.05 + $::macro_hold_margin}] $clock_pins

    # The scan enable is freed so that the shift paths into each flop's scan
    # input get hold repair too.
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $::hold_margin
    set_case_analysis 0 [get_ports scan_en]
    unset_clock_uncertainty -hold $clock_pins
}
