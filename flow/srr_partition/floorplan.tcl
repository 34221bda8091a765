# OUTLINE
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $flow_root/common/tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# HISTOGRAM MACROS
# Turned a quarter, two stacked on each side, with the pin edge towards the
# centre column: R90 puts the kit's bottom pin edge east, R270 west.
# Bank 0 (u_hist0, u_hist2) is the north pair, bank 1 (u_hist1, u_hist3) the
# south pair, and slots 0 and 1 use the west macro of a bank.
set macros [block_instances $histogram_macro]
if {[llength $macros] != 4} { error "floorplan: expected 4 histogram macros, found [llength $macros]" }

set master [[lindex $macros 0] getMaster]
set macro_width [microns [$master getHeight]]
set macro_height [microns [$master getWidth]]
set stack_bottom [expr {($die_height - 2 * $macro_height - $macro_stack_gap) / 2}]
set stack_top [expr {$stack_bottom + $macro_height + $macro_stack_gap}]
set places {
    0 {west north}
    1 {west south}
    2 {east north}
    3 {east south}
}

foreach inst $macros {
    if {![regexp {^u_hist([0-3])[./]} [$inst getName] -> bank]} {
        error "floorplan: macro [$inst getName] is not inside u_hist0 to u_hist3"
    }
    lassign [dict get $places $bank] side row
    if {$side eq "west"} {
        set x $core_margin_x
        set orientation R90
    } else {
        set x [expr {$die_width - $core_margin_x - $macro_width}]
        set orientation R270
    }
    set y [expr {$row eq "north" ? $stack_top : $stack_bottom}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    dict set macro_side [$inst getName] $side
}

# Every signal pin must lie on the edge that faces the centre column.
foreach inst $macros {
    set box [$inst getBBox]
    set pin_edge [expr {[dict get $macro_side [$inst getName]] eq "west" ? [$box xMax] : [$box xMin]}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[[$iterm getBBox] xMin] > $pin_edge || [[$iterm getBBox] xMax] < $pin_edge} {
            error "floorplan: [$inst getName]/[[$iterm getMTerm] getName] does not face the centre column"
        }
    }
}

# HALOS
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# PINS
set column_left [expr {$core_margin_x + $macro_width + $macro_halo_x}]
set column_right [expr {$die_width - $core_margin_x - $macro_width - $macro_halo_x}]
set placed_ports {}
foreach {edge patterns} [list top $north_ports bottom $south_ports] {
    set names [lsort -unique [lmap port [get_ports $patterns] { get_name $port }]]
    set_io_pin_constraint -pin_names $names -region $edge:$column_left-$column_right
    lappend placed_ports {*}$names
}
foreach port [get_ports *] {
    if {[get_name $port] ni $placed_ports} { error "floorplan: port [get_name $port] has no planned edge" }
}
# Pins are 1.5 um long. The abstract shows the partition's own wire at a
# pin's inner end as an obstruction, and with the usual short pins the
# level above landed within spacing of it (run 009, ts_pixel[5] of u_part2).
set_pin_length -hor_length 1.5 -ver_length 1.5
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude left:* -exclude right:*
