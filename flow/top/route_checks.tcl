# Router report and wiring counts for the top's routing stage

# Markers in a router report. A missing report, or text in which no marker can be read, is
# a failed check and never a count of zero.
proc top_count_markers {file} {
    if {![file exists $file]} {
        error "route: no router report $file"
    }
    set count 0
    set lines 0
    set in [open $file]
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        incr lines
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $in
    if {$lines > 0 && $count == 0} {
        error "route: $file has $lines lines but no marker that could be read"
    }
    return $count
}

# Signal nets with two or more pins and no wire
proc top_unrouted_nets {} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    return $unrouted
}

proc top_trunk_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^(clk|clk_trunk_[0-9]+|clk_root|clk_tap_(south|north))$} [$net getName]]} {
            lappend names [$net getName]
        }
    }
    if {[llength $names] < 4} {
        error "route: only [llength $names] trunk nets found"
    }
    return $names
}

# Trunk nets that lost their non-default rule
proc top_trunk_rule_losses {} {
    set lost {}
    foreach name [top_trunk_nets] {
        set net [[ord::get_db_block] findNet $name]
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
            lappend lost [$net getName]
        }
    }
    return $lost
}

# Trunk wire on the trunk's own layers that a DEF writes as a taper, at the default spacing.
# Short tapers where a wire meets a pin are the router's normal pin access, so each net
# may have up to the given length of them, in um.
proc top_trunk_tapers {def_file names layers allowed} {
    if {![file exists $def_file]} {
        error "route: no DEF $def_file"
    }
    set in [open $def_file]
    set text [read $in]
    close $in
    set start [string first "\nNETS " $text]
    if {$start < 0} {
        error "route: $def_file has no NETS section"
    }
    set units 1000.0
    regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $text -> units
    set faults {}
    foreach name $names {
        if {![regexp -start $start "\n *- $name \[^;\]*;" $text block]} {
            error "route: trunk net $name is not in $def_file"
        }
        if {![string match "*NONDEFAULTRULE clock_trunk*" $block]} {
            lappend faults "$name has no rule"
            continue
        }
        set tapered 0.0
        foreach segment [regexp -all -inline {(?:ROUTED|NEW) +[A-Z0-9]+ +TAPER[^N;]*} $block] {
            if {[lindex $segment 1] ni $layers} {
                continue
            }
            set points [regexp -all -inline {\( *(-?[0-9]+|\*) +(-?[0-9]+|\*)[^)]*\)} $segment]
            if {[string match "*RECT*" $segment] || [llength $points] < 6} {
                continue
            }
            lassign [lrange $points 1 2] x0 y0
            lassign [lrange $points 4 5] x1 y1
            if {$x1 eq "*"} {
                set x1 $x0
            }
            if {$y1 eq "*"} {
                set y1 $y0
            }
            set tapered [expr {$tapered + (abs($x1 - $x0) + abs($y1 - $y0)) / $units}]
        }
        if {$tapered > $allowed} {
            lappend faults [format "%s has %.2f um of taper on %s" $name $tapered [join $layers {, }]]
        }
    }
    return $faults
}
