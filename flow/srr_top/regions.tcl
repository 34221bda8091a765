# AXI REGION
# The AXI register file stands at the west end of the south strip, by its
# pins. Left free, the placer drew it east towards the status sources, and
# the read address and data crossed some 900 um of strip twice on weak
# drivers (run 016, setup +0.142 ns at sign-off on s_axi_araddr to
# s_axi_rdata). The region holds the registers and the logic that the AXI
# inputs reach before a register, so the long wires are the status bits',
# which have a whole cycle.
set axi_region {5.0 5.0 360.0 130.0}

set block [ord::get_db_block]
set members {}
foreach inst [$block getInsts] {
    if {[string match u_axi_regs.* [$inst getName]]} { dict set members [$inst getName] $inst }
}
set front {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match s_axi_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend front [$bterm getNet]
    }
}
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $members [$inst getName]] || [[$inst getMaster] isBlock]} continue
            dict set members [$inst getName] $inst
            if {[[$inst getMaster] isSequential]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set front $next
}

lassign [lmap value $axi_region { ord::microns_to_dbu $value }] x_min y_min x_max y_max
set region [odb::dbRegion_create $block axi_region]
odb::dbBox_create $region $x_min $y_min $x_max $y_max
set group [odb::dbGroup_create $region axi_region]
dict for {name inst} $members { $group addInst $inst }
puts "regions: [dict size $members] cells in axi_region"
