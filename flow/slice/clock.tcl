# Clock tree procedures of the slice: leaf search, root delay and reports

# Whether a clock net reaches the clk port through buffers alone, with no clock gate on the way
proc dvu_ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![string match BUF* [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# The ungated leaf net whose driver stands nearest to the pin
proc dvu_nearest_leaf {iterm clock_net} {
    set block [ord::get_db_block]
    set box [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance 0
    set seen [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set net [$clock getNet]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![dvu_ungated $net]} {
            continue
        }
        set location [[$driver getInst] getLocation]
        set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no ungated leaf net for [[$iterm getInst] getName]"
    }
    return $best
}

# Clock arrival at one pin, midway between early and late, in one scene
proc dvu_pin_arrival {pin scene} {
    sta::with_output_to_variable report [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r +(-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} {
        error "cts: no rising clock arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# Whether a clock pin belongs to an SRAM
proc dvu_is_macro_pin {pin} {
    return [string match fakeram* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]
}

# Mean, least and greatest arrival of one scene over the flops, and the latest SRAM clock pin.
# Clock gates are left out, since their pins sit a branch ahead of the flops by design.
proc dvu_register_arrivals {scene} {
    set values {}
    set macro_latest ""
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
        if {[string match ICG* $cell]} {
            continue
        }
        set arrival [dvu_pin_arrival $pin $scene]
        if {[string match fakeram* $cell]} {
            if {$macro_latest eq "" || $arrival > $macro_latest} {
                set macro_latest $arrival
            }
            continue
        }
        lappend values $arrival
    }
    if {[llength $values] == 0 || $macro_latest eq ""} {
        error "cts: register or SRAM clock pins missing"
    }
    set sorted [lsort -real $values]
    return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted 0] [lindex $sorted end] \
        [llength $values] $macro_latest]
}

# The latest arrival at SS over flops and SRAMs
proc dvu_latest_arrival {} {
    lassign [dvu_register_arrivals SS] mean least most count macro_latest
    return [expr {max($most, $macro_latest)}]
}

# Take a root delay buffer out again
proc dvu_remove_root_buffer {inst} {
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

# Delay at the root until the latest sink at SS is as near the target as a buffer allows
proc dvu_pad_insertion {target buffer} {
    set block [ord::get_db_block]
    set port [$block findBTerm clk]
    set latest [dvu_latest_arrival]
    set added 0
    while {$added < 12} {
        set box [$port getBBox]
        set x [expr {double([$box xMin]) / [$block getDbUnitsPerMicron] - 3.0}]
        set y [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]
        set inst [insert_buffer -buffer_cell $buffer -net [[$port getNet] getName] -location [list $x $y] \
            -buffer_name clk_delay -net_name clk_delay]
        estimate_parasitics -placement
        set next [dvu_latest_arrival]
        if {$next > $target} {
            puts [format "cts: root delay buffer %d would take the latest sink to %.1f ps" [expr {$added + 1}] $next]
            dvu_remove_root_buffer [$block findInst [get_full_name $inst]]
            estimate_parasitics -placement
            break
        }
        set latest $next
        incr added
        puts [format "cts: root delay buffer %d, latest sink at SS %.1f ps" $added $latest]
    }
    puts [format "cts: %d root delay buffers, latest sink at SS %.1f ps against %.1f" $added $latest $target]
}

# Insertion and skew of the registers and the SRAM clock pins at each scene
proc dvu_report_clocks {prefix} {
    set out [open $prefix.clocks.txt w]
    puts $out [format "%-6s %8s %8s %8s %8s %9s %12s %12s" scene mean least most spread flops "latest SRAM" "spread all"]
    foreach scene {SS FF} {
        lassign [dvu_register_arrivals $scene] mean least most count macro_latest
        puts $out [format "%-6s %8.1f %8.1f %8.1f %8.1f %9d %12.1f %12.1f" $scene $mean $least $most \
            [expr {$most - $least}] $count $macro_latest [expr {max($most, $macro_latest) - $least}]]
    }
    puts $out ""
    puts $out [format "%-40s %8s %8s" "SRAM clock pin" SS FF]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[dvu_is_macro_pin $pin]} {
            puts $out [format "%-40s %8.1f %8.1f" [get_full_name $pin] [dvu_pin_arrival $pin SS] [dvu_pin_arrival $pin FF]]
        }
    }
    close $out
    foreach scene {SS FF} {
        report_clock_skew -scenes $scene > $prefix.skew_$scene.rpt
        report_clock_latency -scenes $scene > $prefix.latency_$scene.rpt
    }
    puts "clocks:\n[exec cat $prefix.clocks.txt]"
}

# Worst slack and total negative slack of one scene, in ps
proc dvu_scene_slack {scene delay} {
    set worst ""
    set total 0.0
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path_end slack]
        set total [expr {$total + $slack}]
    }
    # One path for each group: the worst slack is the least of them
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [list $worst $total]
}

# Setup and hold at both scenes; setup binds at SS and hold at FF
proc dvu_report_corners {prefix} {
    set out [open $prefix.corners.txt w]
    puts $out [format "%-5s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene {SS FF} {
        lassign [dvu_scene_slack $scene max] setup_worst setup_total
        lassign [dvu_scene_slack $scene min] hold_worst hold_total
        puts $out [format "%-5s %10.1f %10.1f %10.1f %10.1f" $scene $setup_worst $setup_total $hold_worst $hold_total]
    }
    close $out
    report_checks -path_delay min -scenes FF -fields {slew} -digits 1 > $prefix.min_FF.rpt
    report_checks -path_delay max -scenes SS -fields {fanout capacitance slew} -digits 1 > $prefix.max_SS.rpt
    puts "corners:\n[exec cat $prefix.corners.txt]"
}
