source [file join [file dirname [info script]] session.tcl]
source $flow_root/common/scan_cells.tcl
open_stage 2_1_floorplan

# SWAP
# The kit's scan flops have two more pins than their twins, which odb's
# swapMaster refuses, so each flop is made again under its own name.
set block [ord::get_db_block]
set enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_slgcp_* $master_name]} {
            error "scan_swap: $master_name ([$inst getName]) has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master_name]] $name]
    dict for {pin net} $pins { [$twin findITerm $pin] connect $net }
    [$twin findITerm SCE] connect $enable
    incr swapped
}

set gates [llength [lmap inst [$block getInsts] {
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { set inst } else continue
}]]
puts "scan_swap: $swapped flops swapped to scan flops, $gates clock gates in place"
if {!$swapped} { error "scan_swap: no flop was swapped" }

save_stage 2_2_scan
