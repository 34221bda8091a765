# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# VDD BANDS OF THE MACROS
# Turned a quarter, the macros' Metal4 supply bars run east-west beside
# Metal5, so only TopMetal1 can reach them, and most VDD! bars end 47 um from
# the pin edge. The TopMetal1 pitch is stretched so that a VDD strap runs down
# the middle of that band in both the west and the east macro column.
set strap_width 5.0
set strap_spacing 5.0
source $flow_root/common/vdd_bands.tcl
set bands [lmap inst [block_instances $histogram_macro] {
    lassign [vdd_band $inst] left right
    expr {($left + $right) / 2}
}]
set band_west [tcl::mathfunc::min {*}$bands]
set band_east [tcl::mathfunc::max {*}$bands]
set gaps [expr {max(1, round(($band_east - $band_west) / 50.4))}]
set strap_pitch [expr {round(100 * ($band_east - $band_west) / $gaps) / 100.0}]
# A strap's offset counts from the core edge to its centre line.
set strap_offset [expr {round(100 * fmod($band_west - $core_margin_x, $strap_pitch)) / 100.0}]
puts "grid: TopMetal1 pitch [format %.3f $strap_pitch] um, VDD straps at [format %.2f $band_west] and [format %.2f $band_east] um"

# CELL GRID
# Rails on Metal1 and straps on Metal5 both run east-west, so each joins the
# TopMetal1 straps where it crosses them. The TopMetal1 straps are the
# block's supply pins, which the top crosses with TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -spacing 1.58 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
# Each rail meets a 5 um strap through a stack that would close ten
# vertical tracks on Metal2 and Metal4. Four columns of cuts leave most of
# them open where the north-south wiring crowds (run 009).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# Only vias: the cell grid's TopMetal1 straps run on over the macros.
define_pdn_grid -name histogram -macro -cells $histogram_macro -halo 0
add_pdn_connect -grid histogram -layers {Metal4 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
check_vdd_straps [block_instances $histogram_macro]
