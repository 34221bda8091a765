set options [dict create -threads 8 -blackbox {} -effort medium -sdc_dir /opt/signoff]
foreach {key value} $argv { dict set options $key $value }
foreach key {-top -views -rtl -sdc -out} {
    if {![dict exists $options $key]} { error "synth.tcl: $key is missing" }
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out

# LIBRARIES
# Slow corner only. The cells' Liberty comes first because it sets the units,
# and the macros of the run-time list follow.
source [dict get $options -views]
read_liberty $cell_lib_slow
foreach lib $macro_lib_slow { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef { read_lef $lef }
set_thread_count [dict get $options -threads]

# CELLS
# Scan flops are swapped in after the floorplan, so synthesis maps only to
# flops that have a scan twin.
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its name, polarity and existence, so the
# sign-off register checks and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
foreach module [dict get $options -blackbox] { read_rtl -blackbox $module }
read_rtl -top $top {*}[dict get $options -rtl]
link_design $top

# The clock gates come from the RTL wrapper and are held even where an
# enable is constant, so every gated group keeps its gate.
set gates [lmap cell [get_cells -hierarchical *] {
    set library_cell [get_property $cell liberty_cell]
    if {$library_cell ne "" && [get_name $library_cell] eq "sg13g2_slgcp_1"} { set cell } else continue
}]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth.tcl: [llength $gates] clock gates held as placed"

read_sdc -read_dir [dict get $options -sdc_dir] [dict get $options -sdc]

# SYNTHESIS
synthesize -effort [dict get $options -effort]

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 30 -format end > $out/synth_endpoints.txt
report_checks -path_count 5 > $out/synth_paths.txt
report_memories > $out/synth_memories.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/1_synth.v

# COUNTS
# Read by the flow's area budget: standard cells apart from macros and
# hardened blocks, and the area that the scan swap will add.
set twins {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set registers [all_registers -cells -edge_triggered]
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 cell_area_um2 0.0 scan_growth_um2 0.0 \
    macros 0 macro_area_um2 0.0 blocks 0]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {$ref in [dict get $options -blackbox]} {
        dict incr counts blocks
        continue
    }
    set area [get_property $cell area]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        dict set counts macro_area_um2 [expr {[dict get $counts macro_area_um2] + $area}]
        continue
    }
    dict incr counts cells
    dict set counts cell_area_um2 [expr {[dict get $counts cell_area_um2] + $area}]
    if {[string match sg13g2_slgcp_* $ref]} {
        dict incr counts clock_gates
    } elseif {$cell in $registers} {
        dict incr counts flops
        if {![dict exists $twins $ref]} { error "synth.tcl: register $ref has no scan twin" }
        set growth [expr {[get_property [get_lib_cells [dict get $twins $ref]] area] - $area}]
        dict set counts scan_growth_um2 [expr {[dict get $counts scan_growth_um2] + $growth}]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict incr counts buffers
    }
}
set handle [open $out/synth_counts.txt w]
dict for {key value} $counts { puts $handle "$key $value" }
close $handle
