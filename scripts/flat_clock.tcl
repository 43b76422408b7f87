# Flat clock insertion and skew to every flop and SRAM clock pin of both levels, one corner a session

source [file join [file dirname [info script]] flat_common.tcl]

set corner [flat_setting FLAT_CORNER]
set mode [flat_setting FLAT_MODE func]
set insertion_limit 650.0
set skew_limit 120.0

flat_run "flat_clock $corner" {
    set ::flat_pending [flat_read_pending]
    set slices [flat_load $corner $mode]

    # Arrival of the clock's rising edge at each sink, midway between early and late
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        with_output_to_variable report [list report_arrival -digits 3 $pin]
        set found [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report]
        if {[llength $found] != 4} {
            error "sink $name has [expr {[llength $found] / 4}] rising clock arrivals: [string trim $report]"
        }
        lassign $found -> clock early late
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set kind [expr {[string match fakeram* $cell] ? "SRAMs" : "flops"}]
        set level [expr {[regexp {^(u_slice\d)/} $name -> slice] ? $slice : "top"}]
        dict lappend sinks $clock [list [expr {($early + $late) / 2.0}] $late $name $level $kind]
    }
    if {[lsort [dict keys $sinks]] ne {clk pclk}} {
        error "sinks are clocked by [dict keys $sinks], not clk and pclk"
    }

    # Every slice the same, and five SRAMs in each besides the top's two
    set counts {}
    foreach row [dict get $sinks clk] {
        dict incr counts "[lindex $row 3] [lindex $row 4]"
    }
    set slice_flops [lsort -unique [lmap slice $slices { dict get $counts "$slice flops" }]]
    set slice_srams [lmap slice $slices { expr {[dict exists $counts "$slice SRAMs"] ? [dict get $counts "$slice SRAMs"] : 0} }]
    set top_srams [expr {[dict exists $counts "top SRAMs"] ? [dict get $counts "top SRAMs"] : 0}]
    if {[llength $slice_flops] != 1 || [lsort -unique $slice_srams] ne 5 || $top_srams != 2} {
        error "clk sinks are not as the design has them: $counts"
    }

    foreach clock {clk pclk} {
        set rows [lsort -real -index 0 [dict get $sinks $clock]]

        # Each level and kind of sink on its own
        set groups {}
        foreach row $rows {
            dict lappend groups "[lindex $row 3] [lindex $row 4]" $row
        }
        foreach group [lsort [dict keys $groups]] {
            set members [dict get $groups $group]
            set first [lindex $members 0]
            set last [lindex $members end]
            set mean [expr {[tcl::mathop::+ {*}[lmap row $members { lindex $row 0 }]] / [llength $members]}]
            flat_figure [format "%s %s %s, %d sinks: earliest %.1f ps (%s), mean %.1f ps, latest %.1f ps (%s)" \
                $clock $corner $group [llength $members] [lindex $first 0] [lindex $first 2] $mean \
                [lindex $last 0] [lindex $last 2]]
        }

        # Flat over both levels
        set first [lindex $rows 0]
        set last [lindex $rows end]
        set insertion [lindex $last 0]
        set skew [expr {$insertion - [lindex $first 0]}]
        set latest_late [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 1 }]]
        flat_judge clock_insertion_skew [expr {$insertion <= $insertion_limit}] [format \
            "%s %s insertion %.1f ps at %s, limit %.0f ps (%d sinks)" $clock $corner $insertion [lindex $last 2] \
            $insertion_limit [llength $rows]]
        flat_judge clock_insertion_skew [expr {$skew <= $skew_limit}] [format \
            "%s %s skew %.1f ps, earliest %.1f ps at %s, limit %.0f ps" $clock $corner $skew [lindex $first 0] \
            [lindex $first 2] $skew_limit]
        flat_figure [format "%s %s latest late arrival %.1f ps, with the 5%% derate" $clock $corner $latest_late]
    }
} 0
