source [file join [file dirname [info script]] session.tcl]
source $flow_root/common/scan_cells.tcl
open_stage 3_1_global

set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop, or a hardened block's chain, belongs to the clock port that its
# clock pin reaches back to through buffers, inverters and clock gates.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
                set iterm $candidate
                break
            }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

set domains {}
foreach flop [scan_flops] {
    set port [clock_port [$flop findITerm CLK]]
    if {$port eq ""} { error "scan_stitch: no clock port found for [$flop getName]" }
    dict lappend domains $port $flop
}

# SCAN PORTS
# A pair of scan ports is free when the netlist leaves it open: an input
# that nothing reads and an output tied to a constant. An input that the RTL
# already wires to a hardened block's chain, whose output nothing reads, heads
# a chain that goes on from the block. A pair that the RTL wires through a
# block's chain stays as it is.
proc constant_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return 1 }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return 0 }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 1 }
        set inst [$driver getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} { return 1 }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

proc loads {net} {
    if {$net eq "NULL"} { return {} }
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# The pins that a net reaches through buffers, such as those that placement
# puts behind an input port.
proc far_loads {net} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output ne "NULL"} {
            lappend found {*}[far_loads [$output getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc unread_net {net} {
    if {$net eq "NULL"} { return 1 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { return 0 }
    }
    expr {![llength [loads $net]]}
}

proc port_x {name} {
    lassign [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] found x y
    return $x
}

proc block_chain {iterm} {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} { return "" }
    if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} { return "" }
    if {![unread_net [[$inst findITerm "scan_out\[$index\]"] getNet]]} { return "" }
    list segment $inst $index
}

set free_ports {}
set headed {}
set wired 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$output eq "NULL"} { error "scan_stitch: [$bterm getName] has no scan_out\[$index\]" }
    set free_in [unread_net [$bterm getNet]]
    set free_out [constant_net [$output getNet]]
    if {$free_in && $free_out} {
        lappend free_ports [$bterm getName]
    } elseif {$free_out} {
        set readers [far_loads [$bterm getNet]]
        set head [expr {[llength $readers] == 1 ? [block_chain [lindex $readers 0]] : ""}]
        if {$head eq ""} { error "scan_stitch: [$bterm getName] drives logic other than one open block chain" }
        lappend headed [list $index $head]
    } elseif {!$free_in} {
        incr wired
    } else {
        error "scan_stitch: scan_out\[$index\] is driven but [$bterm getName] is open"
    }
}
if {[llength $free_ports] + [llength $headed] + $wired != $scan_chains} {
    error "scan_stitch: [llength $free_ports] free, [llength $headed] headed and $wired wired scan port pairs for $scan_chains chains"
}
set free_ports [lsort -command {apply {{a b} {expr {[port_x $a] - [port_x $b]}}}} $free_ports]

# BLOCK CHAINS
# Each block chain belongs to the domain of the block's clock pin. Those
# that head a port's chain keep that port; those whose input the RTL ties
# off take a free port.
proc block_domain {inst} {
    set port [clock_port [$inst findITerm clk]]
    if {$port eq ""} { error "scan_stitch: no clock port found for [$inst getName]" }
    return $port
}

set heads {}
foreach pair $headed {
    lassign $pair index item
    dict lappend heads [block_domain [lindex $item 1]] [list $index $item]
}
set loose 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set item [block_chain $iterm]
        if {$item eq "" || ![constant_net [$iterm getNet]]} continue
        dict lappend heads [block_domain $inst] [list "" $item]
        incr loose
    }
}

# CHAINS PER DOMAIN
# Every block chain heads a chain of its own domain. Each other domain gets
# one free chain, and the free chains left go, one at a time, to the domain
# with the most flops per chain.
set shares {}
dict for {port flops} $domains {
    dict set shares $port [expr {[dict exists $heads $port] ? [llength [dict get $heads $port]] : 1}]
}
dict for {port items} $heads {
    if {![dict exists $shares $port]} { error "scan_stitch: block chains on $port, which clocks no flop here" }
}
set spare [expr {[llength $free_ports] + [llength $headed] - [tcl::mathop::+ {*}[dict values $shares]]}]
if {$spare < 0} { error "scan_stitch: too few free scan ports for every domain and block chain" }
for {} {$spare > 0} {incr spare -1} {
    set busiest ""
    set most -1.0
    dict for {port count} $shares {
        set load [expr {double([llength [dict get $domains $port]]) / $count}]
        if {$load > $most} {
            set most $load
            set busiest $port
        }
    }
    dict incr shares $busiest
}

# ORDER BY LOCATION
# Each chain takes a vertical strip of its domain's flops, up the strip's
# west half and back down its east half, so that it starts and ends near the
# south edge where the scan ports are. Block chains lead the strips nearest
# to them.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc strip_order {flops} {
    set placed [lmap flop $flops { list {*}[centre $flop] $flop }]
    set placed [lsort -integer -index 0 $placed]
    set half [expr {[llength $placed] / 2}]
    set up [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    lmap item [concat $up $down] { list flop [lindex $item 2] }
}

# A chain is {port index, or empty for a free port; domain; items}, and an
# item is {flop inst} or {segment inst index}.
set chains {}
dict for {port flops} $domains {
    set count [dict get $shares $port]
    set by_x [lmap flop $flops { list [lindex [centre $flop] 0] $flop }]
    set by_x [lmap item [lsort -integer -index 0 $by_x] { lindex $item 1 }]
    set strips {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $by_x] / $count}]
        set last [expr {($index + 1) * [llength $by_x] / $count - 1}]
        lappend strips [list "" [strip_order [lrange $by_x $first $last]]]
    }
    if {[dict exists $heads $port]} {
        set leads [lsort -command {apply {{a b} {
            expr {[lindex [centre [lindex $a 1 1]] 0] - [lindex [centre [lindex $b 1 1]] 0]}
        }}} [dict get $heads $port]]
        set placed [llength $leads]
        for {set index 0} {$index < $placed} {incr index} {
            lassign [lindex $leads $index] fixed item
            set strip [expr {int(($index + 0.5) * $count / $placed)}]
            while {[lindex $strips $strip 0] ne "" || [lindex $strips $strip 2] ne ""} {
                set strip [expr {($strip + 1) % $count}]
            }
            lset strips $strip [list $fixed [concat [list $item] [lindex $strips $strip 1]] lead]
        }
    }
    foreach strip $strips {
        lassign $strip fixed items
        lappend chains [list $fixed $port $items]
    }
}

# A chain must not end on the first stage of a synchronizer, which would
# leave its metastable output on a scan port.
proc first_stage {item} {
    lassign $item kind inst
    if {$kind ne "flop"} { return 0 }
    foreach pattern $::synchronizer_first_stages {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

set chains [lmap chain $chains {
    lassign $chain fixed port items
    set index [expr {[llength $items] - 1}]
    while {$index >= 0 && [first_stage [lindex $items $index]]} { incr index -1 }
    if {$index < 0} { error "scan_stitch: a chain of $port holds only synchronizer first stages" }
    set moved [lrange $items [expr {$index + 1}] end]
    list $fixed $port [concat [lrange $items 0 [expr {$index - 1}]] $moved [list [lindex $items $index]]]
}]

# Chains on free ports, in order of their first element's x, meet the free
# ports in order of the ports' x.
set open_chains [lsort -command {apply {{a b} {
    expr {[lindex [centre [lindex $a 2 0 1]] 0] - [lindex [centre [lindex $b 2 0 1]] 0]}
}}} [lmap chain $chains { if {[lindex $chain 0] eq ""} { set chain } else continue }]]
set chains [concat [lmap chain $chains { if {[lindex $chain 0] ne ""} { set chain } else continue }] \
    [lmap chain $open_chains port $free_ports {
        regexp {\[(\d+)\]} $port -> index
        lset chain 0 $index
        set chain
    }]]

# STITCH
# Logic left with no reader, such as the constant that drove a scan output
# in the netlist, is taken out.
proc remove_unread {net} {
    while {$net ne "NULL" && [unread_net $net]} {
        set driver [$net getFirstOutput]
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { $iterm getNet } else continue }]
        odb::dbInst_destroy $inst
        set net [lindex $inputs 0]
        if {$net eq ""} return
    }
}

proc new_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc scan_input {item} {
    lassign $item kind inst index
    if {$kind eq "flop"} { return [$inst findITerm SCD] }
    $inst findITerm "scan_in\[$index\]"
}

proc scan_output {item} {
    lassign $item kind inst index
    if {$kind eq "flop"} { return [new_net [$inst findITerm Q] "scan_[$inst getName]"] }
    new_net [$inst findITerm "scan_out\[$index\]"] "scan_[$inst getName]_$index"
}

proc join_to {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        remove_unread $old
    }
    $iterm connect $net
}

set report {}
set headed_ports [lmap pair $headed { lindex $pair 0 }]
foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain index port items
    if {$index in $headed_ports} {
        set net [scan_output [lindex $items 0]]
        set rest [lrange $items 1 end]
    } else {
        set net [port_net "scan_in\[$index\]"]
        set rest $items
    }
    foreach item $rest {
        join_to [scan_input $item] $net
        set net [scan_output $item]
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $net
    remove_unread $old

    set flops [llength [lmap item $items { if {[lindex $item 0] eq "flop"} { set item } else continue }]]
    set parts [lmap item $items {
        if {[lindex $item 0] eq "segment"} { format "%s/scan_in\[%d\]" [[lindex $item 1] getName] [lindex $item 2] } else continue
    }]
    lappend report [format "chain %2d  %-10s %5d flops  %s%s -> %s" $index $port $flops \
        [expr {[llength $parts] ? "[join $parts], " : ""}] \
        [[lindex $items 0 1] getName] [[lindex $items end 1] getName]]
}

set handle [open $stage_dir/reports/scan_chains.txt w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]

save_stage 3_2_stitch
