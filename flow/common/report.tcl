# Timing summary and the worst paths with their unit and logic depth

# The unit is the instance path of a cell without its last name
proc dvu_unit {pin} {
    set inst [get_full_name [get_cells -of_objects [get_pins $pin]]]
    regsub -all {\\} $inst {} inst
    set parts [split $inst .]
    if {[llength $parts] > 1} {
        return [join [lrange $parts 0 end-1] .]
    }
    return "(level top)"
}

proc dvu_report_paths {file count} {
    set out [open $file w]
    puts $out [format "%-9s %-5s %-40s %-40s %s" slack depth start end units]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set cells {}
        set first_pin ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                set name [get_full_name $pin]
            } else {
                set name [get_full_name [get_cells -of_objects $pin]]
            }
            if {$first_pin eq ""} {
                set first_pin $pin
            }
            if {[lsearch -exact $cells $name] < 0} {
                lappend cells $name
            }
        }
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        set start_unit [expr {[get_property [get_property $path_end startpoint] is_port] ? "port" : [dvu_unit $start]}]
        set end_unit [expr {[get_property [get_property $path_end endpoint] is_port] ? "port" : [dvu_unit $end]}]
        # Depth counts the cells between the launching and the capturing register
        set depth [expr {max(0, [llength $cells] - 2)}]
        puts $out [format "%-9.1f %-5d %-40s %-40s %s -> %s" [get_property $path_end slack] $depth \
            $start $end $start_unit $end_unit]
    }
    close $out
}

proc dvu_report_timing {prefix} {
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $prefix.max.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
    dvu_report_paths $prefix.paths.txt 30
}

# Where the registers of each unit were placed: count, centre and the box of their middle 80%.
# Synthesis keeps hierarchical names on registers only, so logic cells cannot be counted here.
proc dvu_report_units {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    array set xs {}
    array set ys {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm SI] eq "NULL"} {
            continue
        }
        set name [$inst getName]
        regsub -all {\\} $name {} name
        set unit [lindex [split $name .] 0]
        if {$unit eq $name} {
            set unit "(level top)"
        }
        set box [$inst getBBox]
        lappend xs($unit) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys($unit) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set out [open $file w]
    puts $out [format "%-22s %9s %8s %8s   %s" unit registers x y "x and y range of the middle 80%"]
    foreach unit [lsort -dictionary [array names xs]] {
        set count [llength $xs($unit)]
        set sorted_x [lsort -real $xs($unit)]
        set sorted_y [lsort -real $ys($unit)]
        set low [expr {int(0.1 * $count)}]
        set high [expr {int(0.9 * $count)}]
        set sum_x 0.0
        set sum_y 0.0
        foreach x $xs($unit) y $ys($unit) {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        puts $out [format "%-22s %9d %8.1f %8.1f   %6.1f-%-6.1f %6.1f-%-6.1f" $unit $count \
            [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
            [lindex $sorted_x $low] [lindex $sorted_x $high] [lindex $sorted_y $low] [lindex $sorted_y $high]]
    }
    close $out
}

# Cell counts by kind and threshold voltage; taps, fill and macros are left out
proc dvu_report_cells {file} {
    set block [ord::get_db_block]
    array set count {all 0 registers 0 buffers 0 R 0 L 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set name [$master getName]
        incr count(all)
        if {[$master findMTerm SI] ne "NULL"} {
            incr count(registers)
        }
        if {[regexp {^(BUF|HB)x} $name]} {
            incr count(buffers)
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
            incr count($vt)
        }
    }
    set out [open $file w]
    puts $out "cells $count(all)"
    puts $out "scan_registers $count(registers)"
    puts $out "buffers $count(buffers)"
    foreach vt {R L SL} label {rvt lvt slvt} {
        puts $out [format "%s_pct %.1f" $label [expr {100.0 * $count($vt) / max(1, $count(all))}]]
    }
    close $out
}
