set here [file dirname [file normalize [info script]]]
set out [file normalize [lindex $argv 0]]
if {$out eq ""} { puts stderr "usage: kit_views.tcl OUTPUT_DIR"; exit 2 }

set kit $env(PDK_ROOT)/ihp-sg13g2
set sram $kit/libs.ref/sg13g2_sram
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set corners {slow 1p08V_125C fast 1p32V_m55C typ 1p20V_25C}

proc fail {text} { puts stderr "kit_views: $text"; exit 1 }

# WITHDRAWN MACROS
set withdrawn {}
set handle [open $here/withdrawn_macros.txt]
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name ne ""} { lappend withdrawn $name }
}
close $handle

# MACROS OF THE KIT
set kit_macros [lsort [lmap lef [glob -directory $sram/lef *.lef] { file rootname [file tail $lef] }]]
if {![llength $kit_macros]} { fail "no macro LEF under $sram/lef" }
foreach name $withdrawn {
    if {$name ni $kit_macros} {
        puts "kit_views: $name is not in this kit, nothing to remove"
    }
}
set macros [lmap name $kit_macros { if {$name in $withdrawn} continue; set name }]

# RUN-TIME VIEWS
# The folder is rebuilt whole, so a view of a withdrawn macro left by an
# earlier kit can never stay behind.
file delete -force $out
foreach kind {lef lib gds verilog} { file mkdir $out/$kind }
foreach name $macros {
    set views [list lef/$name.lef gds/$name.gds verilog/$name.v]
    foreach {corner suffix} $corners { lappend views lib/${name}_${corner}_$suffix.lib }
    foreach view $views {
        if {![file exists $sram/$view]} { fail "$name has no $view in the kit" }
        file link -symbolic $out/$view $sram/$view
    }
}

foreach name $withdrawn {
    if {[llength [glob -nocomplain -directory $out */$name*]]} { fail "$name still has a view in $out" }
}

# LISTS
set handle [open $out/macros.txt w]
puts $handle [join $macros \n]
close $handle

set tcl [open $out/views.tcl w]
set mk [open $out/views.mk w]
puts $mk "# Written by flow/tech/kit_views.tcl"
puts $tcl "# Written by flow/tech/kit_views.tcl"
proc emit {name value} {
    puts $::tcl [list set $name $value]
    puts $::mk "$name := [join $value]"
}
emit platform_dir $platform
emit withdrawn_macros $withdrawn
emit macro_names $macros
emit tech_lef $platform/lef/sg13g2_tech.lef
emit cell_lef $platform/lef/sg13g2_stdcell.lef
emit macro_lef [lmap name $macros { set _ $out/lef/$name.lef }]
emit macro_gds [lmap name $macros { set _ $out/gds/$name.gds }]
emit cell_gds $platform/gds/sg13g2_stdcell.gds
emit rc_rules $platform/rcx_patterns.rules
foreach {corner suffix} $corners {
    set cell_suffix [dict get {slow 1p08V_125C fast 1p32V_m40C typ 1p20V_25C} $corner]
    emit cell_lib_$corner $platform/lib/sg13g2_stdcell_${corner}_$cell_suffix.lib
    emit macro_lib_$corner [lmap name $macros { set _ $out/lib/${name}_${corner}_$suffix.lib }]
}
close $tcl
close $mk

puts "kit_views: [llength $macros] of [llength $kit_macros] kit macros in $out (withdrawn: [join $withdrawn {, }])"
