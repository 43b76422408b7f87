# Flat setup and hold across both levels, one mode and one corner a session

source [file join [file dirname [info script]] flat_common.tcl]

set corner [flat_setting FLAT_CORNER]
set mode [flat_setting FLAT_MODE]
set label "$mode $corner"
set path_count 3

# Endpoint, slack: one row per endpoint of a report in the end format, or an error for a line
# that fits no known form
proc endpoint_slacks {report} {
    set slacks {}
    foreach line [split $report \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(max_delay/setup|min_delay/hold) group \S+$} $line] ||
            [regexp {^Required\s+Actual$} $line] || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line] ||
            [regexp {^-+$} $line] || $line eq "No paths found."} {
            continue
        }
        if {![regexp {^(\S+) \([^)]*\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> endpoint slack]} {
            error "endpoint line not understood: $line"
        }
        if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
            dict set slacks $endpoint $slack
        }
    }
    return $slacks
}

# {slack startpoint endpoint} of each path in a summary report, least slack first
proc path_rows {report} {
    set rows {}
    foreach line [split $report \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^Startpoint\s+Endpoint\s+Slack$} $line] || [regexp {^-+$} $line] ||
            $line eq "No paths found."} {
            continue
        }
        if {![regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9.]+)$} $line -> start end slack]} {
            error "path line not understood: $line"
        }
        lappend rows [list $slack $start $end]
    }
    return [lsort -real -index 0 $rows]
}

proc report_number {command pattern} {
    with_output_to_variable report $command
    if {![regexp $pattern $report -> value]} {
        error "'$command' gave no figure: [string trim $report]"
    }
    return $value
}

flat_run "flat_timing $label" {
    set out [flat_setting FLAT_OUT]
    file mkdir $out
    set ::flat_pending [flat_read_pending]
    set slices [flat_load $corner $mode]

    # Constraints as the timer reads them
    with_output_to_variable setup_report { check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks }
    set unclocked 0
    set listed 0
    foreach line [split $setup_report \n] {
        if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
            flat_figure "$label constraints: $count $what"
            if {[string match "*no clock*" $what] || [string match "*unclocked*" $what]} {
                incr unclocked $count
            }
            set listed 0
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            if {[incr listed] <= 5} {
                flat_figure "$label constraints:   $name"
            }
        } elseif {[string trim $line] ne ""} {
            error "check_setup line not understood: $line"
        }
    }
    flat_judge flat_timing [expr {$unclocked == 0}] "$label registers without a clock: $unclocked"

    # Slice edge pins, and those of them that carry function rather than scan
    set boundary [get_pins -filter "name != clk" [lmap slice $slices { string cat $slice /* }]]
    set functional [get_pins -filter "name !~ scan_* && name != test_mode" $boundary]
    foreach {check side} {setup max hold min} {
        # Every endpoint at or below zero slack, and the timer's own totals to check them against
        with_output_to_variable report {
            report_checks -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1 -format end
        }
        set slacks [endpoint_slacks $report]
        set violations 0
        set tns 0.0
        dict for {endpoint slack} $slacks {
            if {$slack < 0} {
                incr violations
                set tns [expr {$tns + $slack}]
            }
        }
        set worst [report_number [list report_worst_slack -$side -digits 3] "worst slack $side (-?\[0-9.\]+)"]
        set timer_tns [report_number [list report_tns -$side -digits 3] "tns $side (-?\[0-9.\]+)"]
        if {abs($tns - $timer_tns) > 0.002 * max(1, $violations)} {
            error [format "%s TNS %.3f ps from the endpoints differs from the timer's %.3f ps" $check $tns $timer_tns]
        }

        # Worst paths, and the worst of those that cross a slice edge
        with_output_to_variable report { report_checks -path_delay $side -group_path_count $path_count -format summary -digits 3 }
        set rows [lrange [path_rows $report] 0 [expr {$path_count - 1}]]
        if {[llength $rows] == 0} {
            error "no $check path found"
        }
        if {abs([lindex $rows 0 0] - $worst) > 0.002} {
            error "$check worst path [lindex $rows 0 0] ps differs from the worst slack $worst ps"
        }
        with_output_to_variable report {
            report_checks -path_delay $side -through $boundary -group_path_count $path_count -format summary -digits 3
        }
        set crossing [lrange [path_rows $report] 0 [expr {$path_count - 1}]]
        with_output_to_variable report {
            report_checks -path_delay $side -through $functional -group_path_count $path_count -format summary -digits 3
        }
        set functional_crossing [lrange [path_rows $report] 0 [expr {$path_count - 1}]]
        if {[llength $crossing] == 0 || [llength $functional_crossing] == 0} {
            error "no $check path crosses a slice edge"
        }

        flat_judge flat_timing [expr {$worst >= 0 && $violations == 0}] [format \
            "%s %s: worst slack %+.1f ps, TNS %.1f ps, %d violating endpoints" $label $check $worst $tns $violations]
        set rank 0
        foreach row $rows {
            lassign $row slack start end
            flat_figure [format "%s %s path %d: %+.1f ps from %s to %s" $label $check [incr rank] $slack $start $end]
        }
        foreach {kind list} [list crossing $crossing "functional crossing" $functional_crossing] {
            set rank 0
            foreach row $list {
                lassign $row slack start end
                flat_figure [format "%s %s %s %d: %+.1f ps from %s to %s" $label $check $kind [incr rank] $slack $start $end]
            }
        }

        # Full reports of the worst path and the worst crossing path
        report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pin net} -digits 2 \
            > $out/${check}_worst.rpt
        report_checks -path_delay $side -through $boundary -format full_clock_expanded -fields {slew cap input_pin net} \
            -digits 2 > $out/${check}_crossing.rpt
        report_checks -path_delay $side -through $functional -format full_clock_expanded -fields {slew cap input_pin net} \
            -digits 2 > $out/${check}_functional_crossing.rpt
        set listing [open $out/${check}_violations.txt w]
        dict for {endpoint slack} $slacks {
            if {$slack < 0} {
                puts $listing "$slack $endpoint"
            }
        }
        close $listing
    }
} 0
