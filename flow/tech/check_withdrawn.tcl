set here [file dirname [file normalize [info script]]]
if {![llength $argv]} { puts stderr "usage: check_withdrawn.tcl NETLIST_OR_LAYOUT..."; exit 2 }

set withdrawn {}
set handle [open $here/withdrawn_macros.txt]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} { lappend withdrawn [string trim $line] }
}
close $handle
if {![llength $withdrawn]} { puts stderr "check_withdrawn: empty macro list"; exit 2 }

# The whole name must match, as a word of its own: RM_IHPSG13_1P_1024x32 and
# the other 1024x32 macros are legal.
set words [join $withdrawn |]
set pattern "(^|\[^A-Za-z0-9_\$\])($words)(\[^A-Za-z0-9_\$\]|\$)"

set found 0
foreach path $argv {
    if {![file readable $path] || [file size $path] == 0} {
        puts stderr "check_withdrawn: $path is missing or empty"
        incr found
        continue
    }
    set handle [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $handle }
    set text [read $handle]
    close $handle

    # Names in GDS are NUL padded, so they read as words here too.
    set number 0
    foreach line [split $text \n] {
        incr number
        if {[regexp -- $pattern $line -> before name]} {
            puts "check_withdrawn: $path:$number instantiates withdrawn macro $name"
            incr found
        }
    }
}

if {$found} { exit 1 }
puts "check_withdrawn: [llength $argv] file(s) free of [join $withdrawn {, }]"
