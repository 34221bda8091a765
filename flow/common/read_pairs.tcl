proc read_pairs {path} {
    set pairs {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} { dict set pairs {*}$line }
    }
    close $handle
    return $pairs
}
