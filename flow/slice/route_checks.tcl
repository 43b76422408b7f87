# Router report count for the routing stage

# Markers in a router report; a missing report counts as a failed check
proc dvu_count_markers {file} {
    if {![file exists $file]} {
        error "route: no router report $file"
    }
    set count 0
    set lines 0
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string trim $line] ne ""} {
            incr lines
        }
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $in
    # Text without a single marker header is a format this count does not know
    if {$lines > 0 && $count == 0} {
        error "route: $file has $lines lines but no marker that could be read"
    }
    return $count
}
