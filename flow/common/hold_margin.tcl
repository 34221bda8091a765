# Hold is repaired in every scene with a small margin everywhere, and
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
    foreach mode $::modes {
        set_mode $mode
        set_clock_uncertainty -hold [expr {0.05 + $::macro_hold_margin}] $clock_pins
    }
    set_mode func

    repair_timing -hold -hold_margin $::hold_margin

    foreach mode $::modes {
        set_mode $mode
        unset_clock_uncertainty -hold $clock_pins
    }
    set_mode func
}
