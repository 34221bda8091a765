# ECO 1: the changed cones into the routed top of release 1.2.
# The edits come from flow/eco1/cones.py. New and copied cells go where
# their connections pull them, every release cell stays locked while they
# are legalized, the new flops join one core scan chain and their clock
# gates hang on core clock leaves with spare load. Dead gates go. Global
# routing then takes the touched nets again.
source [file join [file dirname [info script]] .. common session.tcl]
source $flow_root/common/corners.tcl
source $flow_root/common/stage_report.tcl
source $flow_root/common/scan_cells.tcl
source $flow_root/common/hold_margin.tcl
open_stage_corners e0_start
read_constraints_after_tree
set_dont_use $repair_dont_use
source $flow_root/$level/route.tcl
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set db [ord::get_db]
set max_fanout 8
set initial_cells {}
foreach inst [$block getInsts] { dict set initial_cells [$inst getName] 1 }

proc fail {message} {
    puts "eco1: $message"
    error "eco1: $message"
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { fail "no net $name" }
    return $net
}

proc make_net {name} {
    if {[$::block findNet $name] ne "NULL"} { fail "net $name exists already" }
    odb::dbNet_create $::block $name
}

proc make_cell {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { fail "no master $master_name" }
    if {[$::block findInst $name] ne "NULL"} { fail "cell $name exists already" }
    set inst [odb::dbInst_create $::block $master $name]
    dict set ::new_insts $name $inst
    return $inst
}

proc reference {kind name} {
    switch -- $kind {
        routed { return [find_net $name] }
        new { return [find_net $name] }
        default { fail "a constant input ($kind $name) has no tie cell in this ECO" }
    }
}

proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr count }
    }
    expr {$count + [llength [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { set bterm } else continue }]]}
}

set new_insts {}
set touched_nets {}
proc touch {net} { dict set ::touched_nets [$net getName] $net }

# NEW CELLS
# The new flops are made as their scan twins at once.
foreach entry $eco_new_cells {
    lassign $entry name master outputs
    if {[dict exists $scan_twins $master]} { set master [dict get $scan_twins $master] }
    set inst [make_cell $master $name]
    foreach {pin net_name} $outputs {
        set net [make_net $net_name]
        [$inst findITerm $pin] connect $net
    }
}

# COPIED GATES
foreach entry $eco_copies {
    lassign $entry name master pin net_name inputs
    set inst [make_cell $master $name]
    [$inst findITerm $pin] connect [make_net $net_name]
}
foreach entry $eco_copies {
    lassign $entry name master pin net_name inputs
    set inst [$block findInst $name]
    foreach input $inputs {
        lassign $input input_pin kind source
        set net [reference $kind $source]
        [$inst findITerm $input_pin] connect $net
        touch $net
    }
    touch [find_net $net_name]
}

# CHANGED PINS AND NEW CELLS' INPUTS
set released {}
set reconnected 0
foreach entry $eco_connections {
    lassign $entry action name pin kind source
    if {$name eq "port"} { fail "an output port ($pin) changes: not planned in this ECO" }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "no cell $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "no pin $name/$pin" }
    set net [reference $kind $source]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$action ne "reconnect"} { fail "$name/$pin is connected already" }
        $iterm disconnect
        dict set released [$old getName] $old
        touch $old
        incr reconnected
    }
    $iterm connect $net
    touch $net
}
puts "eco1: [dict size $new_insts] cells made, $reconnected release pins reconnected"

# DEAD GATES
# A release gate whose outputs no longer reach a load goes, with the
# antenna diodes on its dead nets, and the sweep continues up its inputs.
set removed {}
set pending [dict keys $released]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    if {[sinks $net] > 0 || [llength [$net getBTerms]]} continue
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $drivers] != 1} continue
    set inst [[lindex $drivers 0] getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
    set live 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ([sinks [$iterm getNet]] > 0 || [llength [[$iterm getNet] getBTerms]])} { set live 1 }
    }
    if {$live} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$input isSpecial] || [$iterm isOutputSignal]} continue
        lappend pending [$input getName]
        touch $input
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set dead [$iterm getNet]
        foreach load [$dead getITerms] {
            set diode [$load getInst]
            if {[[$diode getMaster] getName] eq "sg13g2_antennanp"} {
                lappend removed [list [$diode getName] sg13g2_antennanp]
                odb::dbInst_destroy $diode
            }
        }
        dict unset ::touched_nets [$dead getName]
        $iterm disconnect
        odb::dbNet_destroy $dead
    }
    lappend removed [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
}
puts "eco1: [llength $removed] dead release cells removed"

# PLACES
# Each new cell starts where its placed connections are, and cells that
# reach only new cells move to the mean of their neighbors, ten times.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] in {CLK SCE SCD RESET_B}} continue
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[sinks $net] > 12} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend found [$other getInst] }
        }
    }
    return $found
}

set places {}
dict for {name inst} $new_insts {
    set xs {}
    set ys {}
    foreach other [neighbours $inst] {
        if {[dict exists $new_insts [$other getName]]} continue
        lassign [centre $other] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs]} {
        dict set places $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] 1]
    }
}
dict for {name inst} $new_insts {
    if {![dict exists $places $name]} { dict set places $name [list {} {} 0] }
}
for {set round 0} {$round < 10} {incr round} {
    dict for {name inst} $new_insts {
        set xs {}
        set ys {}
        foreach other [neighbours $inst] {
            set other_name [$other getName]
            if {[dict exists $places $other_name]} {
                lassign [dict get $places $other_name] x y
                if {$x eq ""} continue
            } else {
                lassign [centre $other] x y
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            dict set places $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] 1]
        }
    }
}
# The counters, the held counts, their gates and the logic that reads them
# form one cluster beside the register file, which reads the held counts
# through the patch cells. Only the few signals of the point stage then
# cross the south strip: with the cluster beside the point stage, the held
# counts' 30 wires ran 1.65 mm to the register file and took about 60 of
# repair's 139 buffers (the ECO layout of release 1.3). Logic of
# release signals alone (the decode of the first point, the handshake)
# stays by those signals. Spread along their data, the incrementer's gates
# and the two groups of flops lay up to 1.5 mm apart (first ECO layouts).
set patch_cells {}
foreach name $eco_patch_cells { dict set patch_cells $name 1 }
set cluster {}
dict for {name inst} $new_insts {
    if {[string match u_frame_flags.* $name]} { dict set cluster $name 1 }
}
# Logic of release signals alone: new gates whose inputs all come from
# release cells, ports or such gates.
set release_only {}
set grown 1
while {$grown} {
    set grown 0
    dict for {name inst} $new_insts {
        if {[dict exists $cluster $name] || [dict exists $patch_cells $name] || [dict exists $release_only $name]} continue
        set alone 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [[$driver getInst] getName]
                if {[dict exists $new_insts $source] && ![dict exists $release_only $source]} { set alone 0 }
            }
        }
        if {$alone} {
            dict set release_only $name 1
            set grown 1
        }
    }
}
set grown 1
while {$grown} {
    set grown 0
    dict for {name inst} $new_insts {
        if {[dict exists $cluster $name] || [dict exists $patch_cells $name] || [dict exists $release_only $name]} continue
        set loads 0
        set inside 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                incr loads
                if {![dict exists $cluster [[$load getInst] getName]]} { set inside 0 }
            }
        }
        if {$loads && $inside} {
            dict set cluster $name 1
            set grown 1
        }
    }
}
puts "eco1: [dict size $release_only] new gates of release signals alone stay by those signals"
set xs {}
set ys {}
dict for {name _} $patch_cells {
    if {![dict exists $new_insts $name]} { fail "patch cell $name was not made" }
    foreach other [neighbours [dict get $new_insts $name]] {
        if {[dict exists $new_insts [$other getName]]} continue
        lassign [centre $other] x y
        lappend xs $x
        lappend ys $y
    }
}
if {![llength $xs]} { fail "the patch cells reach no placed cell, so the frame flag cluster has no place" }
set cluster_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set cluster_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
dict for {name _} $cluster { dict set places $name [list $cluster_x $cluster_y 1] }
puts "eco1: [dict size $cluster] cells in the frame flag cluster"

# Each clock gate and its flops go together, around the cluster's centre,
# one group in each of eight directions 25 um out, so that each gated
# clock's wire stays short. With the groups mixed in one heap, the gated
# clocks' slew reached 204 ps at the typical corner, over the 150 ps limit
# (first ECO layouts).
set group_index 0
set group_radius [ord::microns_to_dbu 25.0]
foreach entry $eco_new_cells {
    lassign $entry gate_name master outputs
    if {![string match sg13g2_slgcp_* $master]} continue
    set members [list $gate_name]
    foreach iterm [[find_net [lindex $outputs 1]] getITerms] {
        if {[$iterm isInputSignal]} { lappend members [[$iterm getInst] getName] }
    }
    set angle [expr {$group_index * 3.14159265 / 4.0}]
    set x [expr {$cluster_x + $group_radius * cos($angle)}]
    set y [expr {$cluster_y + $group_radius * sin($angle)}]
    foreach member $members { dict set places $member [list $x $y 1] }
    incr group_index
}

# The targets stay in the south strip, below the partitions' halos.
set core [$block getCoreArea]
set strip_top [$core yMax]
foreach inst [block_instances $partition_cell] {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin] - [ord::microns_to_dbu [expr {$block_halo_y + 5.0}]])}]
}
dict for {name place} $places {
    lassign $place x y
    if {$y ne "" && $y > $strip_top} { set y $strip_top }
    if {$x eq ""} { fail "no place for $name: it reaches no placed cell" }
    set inst [dict get $new_insts $name]
    set x [expr {min(max($x - [[$inst getMaster] getWidth] / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y - [[$inst getMaster] getHeight] / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# LEGALIZATION
# Release cells are locked while the new ones are legalized, and placed
# again after it, so that the legalizer moves none of them.
remove_fillers
proc legalize_new {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::initial_cells [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize_new

# RESETS AND SCAN ENABLE
# A new cell's reset and scan-enable pins move to the nearest net of the
# same buffer tree with spare load.
proc tree_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] { return "port:[$bterm getName]" }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

proc driver_centre {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] } }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {0 0}
}

set trees {}
proc tree_nets {root} {
    if {![dict exists $::trees $root]} {
        set found {}
        foreach net [$::block getNets] {
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[tree_root $net] eq $root} { lappend found $net }
        }
        dict set ::trees $root $found
    }
    dict get $::trees $root
}

proc rehome {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return }
    set root [tree_root $net]
    if {$root eq ""} { fail "no tree root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    lassign [centre [$iterm getInst]] x y
    set best ""
    foreach candidate [tree_nets $root] {
        # A port's own net keeps only its port buffer: on the scan_en port
        # net a new gate's test enable missed hold by 0.07 ns (flat timing
        # of scan_en, first ECO layouts).
        if {[llength [$candidate getBTerms]]} continue
        set load [sinks $candidate]
        if {$candidate eq $net} { incr load -1 }
        if {$load >= $::max_fanout} continue
        lassign [driver_centre $candidate] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $candidate $distance] }
    }
    if {$best eq "" && [llength [$net getBTerms]]} {
        # No tree net has spare load: the nearest one takes the pin, and
        # repair buffers it.
        foreach candidate [tree_nets $root] {
            if {[llength [$candidate getBTerms]]} continue
            lassign [driver_centre $candidate] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $candidate $distance] }
        }
    }
    if {$best eq "" || [lindex $best 0] eq $net} { return }
    $iterm disconnect
    [lindex $best 0] getName
    $iterm connect [lindex $best 0]
    touch [lindex $best 0]
}

# CLOCKS
# The new clock gates hang on one new leaf buffer among them, of the tree's
# leaf master, whose input joins the nearest net of the core clock tree with
# spare load. Nets that feed a partition or a memory are not used: a wire
# added there delays the partition's clock (0.43 ns at u_part1 in the first
# ECO layout). Gates hung on distant leaves left the new groups up to
# 0.95 ns apart in clock arrival (first ECO layouts).
proc clock_source {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

set tree_nets {}
set leaf_master ""
foreach net [$block getNets] {
    set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $drivers] != 1} continue
    set driver [[lindex $drivers 0] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    if {[clock_source $net] ne "clk"} continue
    set feeds_block 0
    set feeds_buffer 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set sink [[$iterm getInst] getMaster]
        if {[$sink isBlock]} { set feeds_block 1 }
        if {[string match sg13g2_buf_* [$sink getName]]} { set feeds_buffer 1 }
    }
    if {$feeds_block} continue
    if {!$feeds_buffer && $leaf_master eq ""} { set leaf_master [[$driver getMaster] getName] }
    lappend tree_nets $net
}
if {$leaf_master eq ""} { fail "no leaf of the core clock tree found" }

set gates {}
foreach entry $eco_clock_pins {
    lassign $entry name pin source
    if {$source ne "clk"} { fail "$name/$pin: new sink on clock $source, not planned" }
    lappend gates [list [$block findInst $name] $pin]
}
set xs {}
set ys {}
foreach item $gates {
    lassign [centre [lindex $item 0]] x y
    lappend xs $x
    lappend ys $y
}
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set best ""
foreach net $tree_nets {
    if {[sinks $net] >= $max_fanout} continue
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
}
if {$best eq ""} { fail "no core clock tree net with spare load" }
set clock_buffer [make_cell $leaf_master eco1_clkbuf_leaf]
set clock_net [make_net eco1_clknet_leaf]
$clock_net setSigType CLOCK
[$clock_buffer findITerm X] connect $clock_net
[$clock_buffer findITerm A] connect [lindex $best 0]
touch [lindex $best 0]
touch $clock_net
$clock_buffer setLocation [expr {int($x)}] [expr {int($y)}]
$clock_buffer setPlacementStatus PLACED
foreach item $gates {
    lassign $item inst pin
    [$inst findITerm $pin] connect $clock_net
}
# Each gate drives its flops through a leaf buffer of its own, as the
# tree builder left the release's gates. A gate driving its seven or eight
# flops straight gave them 204 to 273 ps of clock slew at the typical
# corner, over the 150 ps limit (first ECO layouts).
set gate_buffers 0
foreach entry $eco_new_cells {
    lassign $entry gate_name master outputs
    if {![string match sg13g2_slgcp_* $master]} continue
    set gated [find_net [lindex $outputs 1]]
    $gated setSigType CLOCK
    set pins {}
    set xs {}
    set ys {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend pins $iterm
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set buffer [make_cell $leaf_master eco1_clkbuf_gate_$gate_buffers]
    set net [make_net eco1_clknet_gate_$gate_buffers]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $gated
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    touch $net
    touch $gated
    incr gate_buffers
}
legalize_new
set clock_report {}
lappend clock_report "$gate_buffers leaf buffers behind the new clock gates"
lappend clock_report [format "%-50s %-30s %2d sinks  %7.1f um from its nearest pin" eco1_clkbuf_leaf \
    [[lindex $best 0] getName] [sinks [lindex $best 0]] [microns [lindex $best 1]]]
lappend clock_report [format "%-50s %-30s %2d sinks" eco1_clkbuf_leaf eco1_clknet_leaf [sinks $clock_net]]

# Every clock net that the ECO touched, the new gates' outputs included,
# holds the kit's fanout limit.
set clock_over 0
dict for {name net} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[clock_source $net] ni {clk axi_clk}} {
        set gated 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]]} { set gated 1 }
        }
        if {!$gated} continue
    }
    if {[sinks $net] > $max_fanout} {
        lappend clock_report "OVER  $name [sinks $net] sinks"
        incr clock_over
    }
}
foreach entry $eco_new_cells {
    lassign $entry name master outputs
    if {![string match sg13g2_slgcp_* $master]} continue
    foreach {pin net_name} $outputs {
        set net [find_net $net_name]
        lappend clock_report [format "%-50s %-30s %2d sinks" $name $net_name [sinks $net]]
        if {[sinks $net] > $max_fanout} { incr clock_over }
    }
}
for {set index 0} {$index < $gate_buffers} {incr index} {
    set net [find_net eco1_clknet_gate_$index]
    lappend clock_report [format "%-50s %-30s %2d sinks" eco1_clkbuf_gate_$index eco1_clknet_gate_$index [sinks $net]]
    if {[sinks $net] > $max_fanout} { incr clock_over }
}

# SCAN
# The new flops take scan_en from the tree of the nearest release scan flop and join
# the top's core chain that passes closest, between two of its flops, in a
# path from the nearest one.
set new_flops [lmap name [dict keys $new_insts] {
    if {[[[$block findInst $name] getMaster] getName] in [dict values $scan_twins]} { set name } else continue
}]
set old_flops [lmap inst [scan_flops] { if {[dict exists $new_insts [$inst getName]]} continue; set inst }]
foreach name $new_flops {
    set inst [$block findInst $name]
    lassign [centre $inst] x y
    set best ""
    foreach other $old_flops {
        lassign [centre $other] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $other $distance] }
    }
    set net [[[lindex $best 0] findITerm SCE] getNet]
    [$inst findITerm SCE] connect $net
    touch $net
}
dict for {name inst} $new_insts {
    set iterm [$inst findITerm SCE]
    if {$iterm ne "NULL"} { rehome $iterm }
}

# Each clock gate's flops take their reset from a buffer of their own, fed
# from the nearest net of the core reset tree with spare load, so that
# repair can delay the reset of the new flops alone: their clock comes
# through a new gate on a leaf, later than the release flops' clock.
set reset_buffers 0
foreach entry $eco_new_cells {
    lassign $entry gate_name master outputs
    if {![string match sg13g2_slgcp_* $master]} continue
    # The gate's flops hang on its leaf buffer.
    set flops {}
    foreach iterm [[find_net [lindex $outputs 1]] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match eco1_clkbuf_gate_* [$load getName]]} {
            foreach sink [[[$load findITerm X] getNet] getITerms] {
                if {[$sink isInputSignal] && [[$sink getMTerm] getName] eq "CLK"} { lappend flops [$sink getInst] }
            }
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend flops $load
        }
    }
    if {![llength $flops]} { fail "clock gate $gate_name clocks no flop" }
    set source [[[lindex $flops 0] findITerm RESET_B] getNet]
    set buffer [make_cell sg13g2_buf_1 eco1_reset_$reset_buffers]
    set net [make_net eco1_reset_net_$reset_buffers]
    [$buffer findITerm X] connect $net
    set xs {}
    set ys {}
    foreach flop $flops {
        set pin [$flop findITerm RESET_B]
        $pin disconnect
        $pin connect $net
        lassign [centre $flop] x y
        lappend xs $x
        lappend ys $y
    }
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    touch $source
    touch $net
    rehome [$buffer findITerm A]
    incr reset_buffers
}
legalize_new
puts "eco1: $reset_buffers reset buffers for the new flops"

set chain_lines [split [string trim [read [set handle [open $::env(ECO_CHAINS_REPORT)]]]] \n]
close $handle
set chain_flops {}
foreach line $chain_lines {
    if {![regexp {^chain\s+(\d+)\s+clk\s+(\d+) flops\s+(\S+) -> (\S+)$} $line -> index count first last]} continue
    if {[string match u_part* $first]} continue
    lappend chain_flops $index
}
if {![llength $chain_flops]} { fail "no top core chain in $::env(ECO_CHAINS_REPORT)" }

# Walk each candidate chain from its first flop along the scan inputs.
# Hold buffers and delay cells on the scan path are passed through.
proc scan_next {inst} {
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal]} continue
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return "NULL"
}

proc chain_members {first} {
    set members {}
    set inst [$::block findInst $first]
    while {$inst ne "NULL" && [llength $members] < 10000} {
        lappend members $inst
        set inst [scan_next $inst]
    }
    return $members
}

lassign [list 0 0] sx sy
foreach name $new_flops {
    lassign [centre [$block findInst $name]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
}
set cx [expr {$sx / [llength $new_flops]}]
set cy [expr {$sy / [llength $new_flops]}]
set best ""
foreach line $chain_lines {
    if {![regexp {^chain\s+(\d+)\s+clk\s+(\d+) flops\s+(\S+) -> (\S+)$} $line -> index count first last]} continue
    if {[string match u_part* $first]} continue
    set members [chain_members [string map {\\ {}} $first]]
    if {[llength $members] != $count} { fail "chain $index: [llength $members] flops walked, $count reported" }
    for {set position 0} {$position < [llength $members] - 1} {incr position} {
        lassign [centre [lindex $members $position]] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < [lindex $best 2]} { set best [list $index $members $distance $position] }
    }
}
lassign $best chain_index members distance position
set before [lindex $members $position]
set after [lindex $members [expr {$position + 1}]]

# A path through the new flops from the one nearest the flop before.
set order {}
set left $new_flops
lassign [centre $before] x y
while {[llength $left]} {
    set pick ""
    foreach name $left {
        lassign [centre [$block findInst $name]] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$pick eq "" || $distance < [lindex $pick 1]} { set pick [list $name $distance] }
    }
    set name [lindex $pick 0]
    lappend order $name
    set left [lsearch -all -inline -exact -not $left $name]
    lassign [centre [$block findInst $name]] x y
}
# The new flops take the place of the flop after, whose scan input then
# comes from the last of them.
set after_pin [$after findITerm SCD]
set scan_net [$after_pin getNet]
$after_pin disconnect
touch $scan_net
foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $scan_net
    set scan_net [[$inst findITerm Q] getNet]
    touch $scan_net
}
$after_pin connect $scan_net

# The chain table of the ECO'd top: the chain grows by the new flops.
set handle [open $stage_dir/reports/scan_chains.txt w]
foreach line $chain_lines {
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+(.*)$} $line -> index port count rest] && $index == $chain_index} {
        set line [format "chain %2d  %-10s %5d flops  %s" $index $port [expr {$count + [llength $order]}] $rest]
    }
    puts $handle $line
}
close $handle

# REPAIR
# Only the ECO's nets may change: every other net and every release cell is
# held, so that repair buffers and sizes the new logic alone.
set held_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $new_insts [$inst getName]]} continue
    if {[[$inst getMaster] isFiller]} continue
    set_dont_touch [get_cells [$inst getName]]
    incr held_cells
}
set held_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched_nets [$net getName]]} continue
    set_dont_touch [get_nets [$net getName]]
    incr held_nets
}
puts "eco1: $held_cells release cells and $held_nets untouched nets held through repair"
set before_repair [llength [$block getInsts]]
repair_design -slew_margin 50 -cap_margin 20
legalize_new
# The routed extraction read hold up to 0.1 ns worse than the estimate of
# global routing on the new resets (first ECO layouts), so the ECO repairs
# hold with that much more margin. Only new nets can take the buffers.
set hold_margin [expr {$hold_margin + 0.1}]
repair_timing_hold
legalize_new
# Setup is repaired with 0.3 ns more margin: the new held counts stand
# beside the read multiplexer, far from the counters (0.15 ns left at the
# slow corner without it, first ECO layouts).
repair_timing -setup -setup_margin [expr {$setup_margin + 0.3}]
legalize_new
set after_repair [llength [$block getInsts]]
puts "eco1: repair added [expr {$after_repair - $before_repair}] cells"

# REPORT
set handle [open $stage_dir/reports/eco1_patch.txt w]
puts $handle "ECO 1 patch of the routed release top"
puts $handle "cells made: [dict size $new_insts] ([llength $new_flops] scan flops, the rest gates and clock gates)"
puts $handle "release pins reconnected: $reconnected"
puts $handle "dead release cells removed: [llength $removed]"
foreach item $removed { puts $handle "  removed [lindex $item 0] [lindex $item 1]" }
puts $handle "cells added by repair: [expr {$after_repair - $before_repair}]"
puts $handle "scan chain $chain_index: [llength $order] new flops between [$before getName] and [$after getName]"
puts $handle "clock nets (sinks at most $max_fanout):"
foreach line $clock_report { puts $handle "  $line" }
puts $handle "clock nets over the limit: $clock_over"
close $handle
puts [exec cat $stage_dir/reports/eco1_patch.txt]
if {$clock_over} { fail "$clock_over clock nets over $max_fanout sinks" }

# ROUTING
# Every net with a new, moved or removed pin loses its wires, so that the
# router takes it again from new guides.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
global_route -start_incremental
set rerouted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} continue
    if {[dict exists $new_insts $name] || ![dict exists $::initial_cells $name]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { touch $net }
        }
    }
}
dict for {name net} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
global_route -end_incremental
puts "eco1: $rerouted nets lost their wires for rerouting, [dict size $touched_nets] nets touched"

save_stage e1_patch
stage_report e1_patch
