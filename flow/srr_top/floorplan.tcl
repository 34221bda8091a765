# OUTLINE
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $flow_root/common/tracks.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

# PARTITIONS
# Side by side along the north edge, west to east, with plain channels
# between u_part0 and u_part1 and between u_part2 and u_part3. What is left
# between u_part1 and u_part2 is the middle channel.
set partitions [block_instances $partition_cell]
if {[llength $partitions] != 4} { error "floorplan: expected 4 partitions, found [llength $partitions]" }
set master [[lindex $partitions 0] getMaster]
set partition_width [microns [$master getWidth]]
set partition_height [microns [$master getHeight]]
set partition_y [expr {$die_height - $north_margin - $partition_height}]
set middle [expr {$die_width - 2 * $partition_margin - 4 * $partition_width - 2 * $partition_channel}]

set x $partition_margin
foreach inst $partitions {
    if {![regexp {^u_part([0-3])$} [$inst getName] -> index]} {
        error "floorplan: partition [$inst getName] is not u_part0 to u_part3"
    }
    set partition_x($index) $x
    set x [expr {$x + $partition_width + ($index == 1 ? $middle : $partition_channel)}]
}
foreach inst $partitions {
    regexp {([0-3])$} [$inst getName] -> index
    place_macro -macro_name [$inst getName] -location [list $partition_x($index) $partition_y] -orientation R0 -exact
}
set middle_left [expr {$partition_x(1) + $partition_width}]
set middle_right $partition_x(2)

# RELABEL MACROS
# R90 turns the kit's bottom pin edge east. The results come in at the
# partitions' south edges and the points leave south, so the macros stand at
# the north end of the middle channel, level with the partitions' tops, and
# leave its south end to the collect, relabel and point logic. The first
# macro by name goes north, the second below it, both at the west side of
# the channel.
set windows [block_instances $window_macro]
if {[llength $windows] != 2} { error "floorplan: expected 2 relabel macros, found [llength $windows]" }
set master [[lindex $windows 0] getMaster]
set window_width [microns [$master getHeight]]
set window_height [microns [$master getWidth]]
set window_x [expr {$middle_left + $window_gap}]
if {$middle_right - $window_x - $window_width < $window_pin_column} {
    error "floorplan: the middle channel ([format %.1f $middle] um) leaves no pin column beside the relabel macros"
}
set y [expr {$partition_y + $partition_height - $window_height}]
foreach inst $windows {
    place_macro -macro_name [$inst getName] -location [list $window_x $y] -orientation R90 -exact
    set y [expr {$y - $window_height - $window_stack_gap}]
}
puts [format "floorplan: partitions %.2f x %.2f, middle channel %.2f, south strip %.2f um" \
    $partition_width $partition_height $middle $partition_y]

# HALOS
# Rows stop short of every block by the partitions' halo, and a placement
# blockage widens that to the relabel macros' own halo. Pieces of row
# narrower than 20 um, in the side margins and plain channels, are dropped:
# no supply strap reaches them.
cut_rows -halo_width_x $block_halo_x -halo_width_y $block_halo_y -row_min_width 20
foreach inst $windows {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {[microns [$box xMin]] - $macro_halo_x}] [expr {[microns [$box yMin]] - $macro_halo_y}] \
        [expr {[microns [$box xMax]] + $macro_halo_x}] [expr {[microns [$box yMax]] + $macro_halo_y}]]
}

# ROW BREAKS
# A narrow blockage through every row at a fixed pitch keeps each run of
# abutted cells short. The tie strips of abutted cells merge into one shape
# along a row, and the kit's latch-up rules, which sign-off runs flat, take
# time that grows with the square of its length (run 012). Three sites leave
# 0.96 um between the wells of the cells on either side.
set site_width [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
set break_step [expr {round($row_break_pitch / $site_width) * $site_width}]
set break_width [expr {$row_break_sites * $site_width}]
set row_breaks 0
for {set x [expr {$core_margin_x + $break_step}]} {$x + $break_width < $die_width - $core_margin_x} {set x [expr {$x + $break_step}]} {
    create_blockage -region [list $x $core_margin_y [expr {$x + $break_width}] [expr {$die_height - $core_margin_y}]]
    incr row_breaks
}
puts [format "floorplan: %d row breaks of %.2f um every %.2f um" $row_breaks $break_width $break_step]

# PINS
# Each partition's timestamps enter straight above its own timestamp pins,
# so that the port buffers stand in line with both pins and the north
# margin carries no east-west wiring for them (run 010).
set placed_ports {}
proc constrain {patterns region} {
    set names [lsort -unique [lmap port [get_ports $patterns] { get_name $port }]]
    if {![llength $names]} { error "floorplan: no port matches $patterns" }
    set_io_pin_constraint -pin_names $names -region $region
    lappend ::placed_ports {*}$names
}

foreach inst $partitions {
    regexp {([0-3])$} [$inst getName] -> index
    foreach mterm [[$inst getMaster] getMTerms] {
        if {![regexp {^ts_(pixel|code|valid)(.*)$} [$mterm getName] -> field bit]} continue
        set port ts${index}_$field$bit
        if {[get_ports -quiet $port] eq ""} { error "floorplan: no port $port for [$inst getName]/[$mterm getName]" }
        set box [$mterm getBBox]
        set x [expr {$partition_x($index) + ([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
        place_pin -pin_name $port -layer Metal4 -location [list $x [expr {$die_height - 0.75}]] -pin_size {0.2 1.5}
        lappend placed_ports $port
    }
}
constrain $north_middle_ports top:$middle_left-$middle_right
constrain $south_middle_ports bottom:$middle_left-$middle_right
constrain $south_ports bottom:$partition_margin-$middle_left
constrain $west_ports left:0-$partition_y

foreach port [get_ports *] {
    if {[get_name $port] ni $placed_ports} { error "floorplan: port [get_name $port] has no planned edge" }
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -exclude right:*
