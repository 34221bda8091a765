# A turned macro's short VDD! bars end near its pin edge. These find that band
# in die coordinates, {left right bottom top}, and check that a whole VDD
# strap on TopMetal1 lies in it and crosses every bar.
proc vdd_band {inst} {
    set band {1e9 -1e9 1e9 -1e9}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "VDD!"} continue
        foreach shape [$iterm getGeometries] {
            set box [lindex $shape 1]
            if {[$box dx] > [[$inst getBBox] dx] / 2} continue
            lassign $band left right bottom top
            set band [list [expr {min($left, [microns [$box xMin]])}] [expr {max($right, [microns [$box xMax]])}] \
                [expr {min($bottom, [microns [$box yMin]])}] [expr {max($top, [microns [$box yMax]])}]]
        }
    }
    if {[lindex $band 0] > [lindex $band 1]} { error "grid: [$inst getName] has no short VDD! bars" }
    return $band
}

proc check_vdd_straps {insts} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
            }
        }
    }
    foreach inst $insts {
        lassign [vdd_band $inst] left right bottom top
        set found 0
        foreach strap $straps {
            lassign $strap x0 x1 y0 y1
            if {$x0 >= $left && $x1 <= $right && $y0 <= $bottom && $y1 >= $top} { incr found }
        }
        if {!$found} { error "grid: no VDD strap within the VDD band of [$inst getName] ($left to $right um)" }
    }
}
