# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# VDD BAND OF THE RELABEL MACROS
# As in the partition, the turned macros' short VDD! bars end near the pin
# edge: the TopMetal1 straps are set so that a VDD strap runs down the middle
# of that band.
set strap_width 5.0
set strap_spacing 5.0
set strap_pitch 50.4
source $flow_root/common/vdd_bands.tcl
set windows [block_instances $window_macro]
lassign [vdd_band [lindex $windows 0]] left right
set band [expr {($left + $right) / 2}]
set strap_offset [expr {round(100 * fmod($band - $core_margin_x, $strap_pitch)) / 100.0}]

# CELL GRID
# TopMetal2 carries the top's power east-west over everything. The straps
# are 10 um wide and 10 um apart, above the 5 um that wide TopMetal2 lines
# need where they run side by side. TopMetal1 straps join the rails to it
# outside the partitions.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -spacing 10.0 -pitch 100.0 -offset 20.0
# Each rail meets a 5 um strap through a stack that would close ten
# vertical tracks on Metal2 and Metal4. Four columns of cuts leave most of
# them open where the north-south wiring crowds (run 009).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their supply pins are TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name partitions -macro -cells $partition_cell -halo 0
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# RELABEL MACROS
define_pdn_grid -name windows -macro -cells $window_macro -halo 0
add_pdn_connect -grid windows -layers {Metal4 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
check_vdd_straps $windows
