# Clock arrivals of the top and the flat budget against the routed slice

# Clock arrival at one pin, midway between early and late, in one scene
proc top_pin_arrival {pin scene} {
    sta::with_output_to_variable report [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r +(-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} {
        error "clock: no rising clk arrival at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

proc top_cell_name {pin} {
    return [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
}

# The top's own sinks of clk: flops and the table SRAMs. The clock gate sits a stage ahead
# of the SRAMs by design and the slices are counted by their own figures.
proc top_clock_sinks {} {
    set flops {}
    set macros {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
        set cell [top_cell_name $pin]
        if {[string match ICG* $cell] || $cell eq "dvu_slice"} {
            continue
        } elseif {[string match fakeram* $cell]} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    if {[llength $flops] == 0 || [llength $macros] != 2} {
        error "clock: [llength $flops] flops and [llength $macros] table SRAM clock pins found"
    }
    return [list $flops $macros]
}

# Mean, least and latest insertion inside the slice, from its own routed clock report
proc slice_clock_figures {scene} {
    set file $::env(SLICE_CLOCK_SUMMARY)
    if {![file exists $file]} {
        error "clock: no slice clock summary $file"
    }
    set in [open $file]
    set text [read $in]
    close $in
    set number {(-?[0-9.]+)}
    if {![regexp -line "^$scene +$number +$number +$number +$number +\[0-9\]+ +$number" $text -> mean least most spread macro]} {
        error "clock: no $scene line in $file"
    }
    return [list $mean $least [expr {max($most, $macro)}]]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean arrival of the top's flops and SRAMs at SS
proc top_sink_mean {} {
    lassign [top_clock_sinks] flops macros
    set values {}
    foreach pin [concat $flops $macros] {
        lappend values [top_pin_arrival $pin SS]
    }
    return [mean_of $values]
}

# Where the top's sinks should sit at SS: the slices' pins plus the slice's mean insertion
proc top_sink_target {} {
    set arrivals {}
    foreach pin [get_pins u_slice*/clk] {
        lappend arrivals [top_pin_arrival $pin SS]
    }
    if {[llength $arrivals] != 4} {
        error "clock: [llength $arrivals] slice clock pins found"
    }
    lassign [slice_clock_figures SS] slice_mean
    return [expr {[mean_of $arrivals] + $slice_mean}]
}

# Delay below the spine buffer until the top's mean is as near the target as one buffer allows.
# It moves every top sink alike and none of the slices. The buffers are wired by odb, because
# the tree builder leaves the spine net under dont_touch and insert_buffer refuses it.
proc top_pad_spine {buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set spine [$block findInst clk_spine_buffer]
    lassign [$spine getLocation] x y
    set target [top_sink_target]
    set mean [top_sink_mean]
    set added 0
    puts [format "clock: top sinks at %.1f ps, target %.1f ps" $mean $target]
    while {$added < 16} {
        set name clk_spine_delay_$added
        set driver_net [[$spine findITerm Y] getNet]
        set inst [odb::dbInst_create $block $master ${name}_buffer]
        $inst setLocation $x [expr {$y + ($added + 1) * [$master getHeight]}]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        foreach iterm [$driver_net getITerms] {
            if {[$iterm getInst] ne $spine} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        [$inst findITerm A] connect $driver_net
        [$inst findITerm Y] connect $net
        estimate_parasitics -placement
        set next [top_sink_mean]
        if {abs($next - $target) >= abs($mean - $target)} {
            top_remove_buffer $inst
            estimate_parasitics -placement
            break
        }
        set mean $next
        incr added
        puts [format "clock: spine delay buffer %d, top sinks at %.1f ps" $added $mean]
    }
    puts [format "clock: %d spine delay buffers, top sinks at %.1f ps against %.1f ps" $added $mean $target]
}

proc top_remove_buffer {inst} {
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

# The table clock gate's clock pin moves to the tree net that brings the SRAMs behind it
# nearest the top's flops. Buffers within reach of the gate are ranked by their own arrival,
# and the best few are tried in turn, because the new wire slows the chosen buffer.
proc top_macro_lateness {flops macros} {
    set flop_values {}
    foreach pin $flops {
        lappend flop_values [top_pin_arrival $pin SS]
    }
    set macro_values {}
    foreach pin $macros {
        lappend macro_values [top_pin_arrival $pin SS]
    }
    return [expr {[mean_of $macro_values] - [mean_of $flop_values]}]
}

proc top_hang_gate {reach trials} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [top_clock_sinks] flops macros
    set gate_inst {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
            lappend gate_inst $inst
        }
    }
    if {[llength $gate_inst] != 1} {
        error "clock: expected one clock gate on clk, found [llength $gate_inst]"
    }
    set clock_iterm [$gate_inst findITerm CLK]
    set original [$clock_iterm getNet]
    set lateness [top_macro_lateness $flops $macros]
    set wanted [expr {[top_pin_arrival [get_pins [$gate_inst getName]/CLK] SS] - $lateness}]
    lassign [$gate_inst getLocation] gate_x gate_y
    set ranked {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || $net eq $original} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $reach * $dbu} {
            continue
        }
        if {[catch {top_pin_arrival [get_pins [$inst getName]/Y] SS} arrival]} {
            continue
        }
        lappend ranked [list [expr {abs($arrival - $wanted)}] [$net getName]]
    }
    if {[llength $ranked] == 0} {
        error "clock: no clk tree buffer within $reach um of [$gate_inst getName]"
    }
    set best [$original getName]
    set best_lateness $lateness
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials - 1}]] {
        set name [lindex $entry 1]
        $clock_iterm disconnect
        $clock_iterm connect [$block findNet $name]
        estimate_parasitics -placement
        set trial [top_macro_lateness $flops $macros]
        puts [format "clock: gate on %s puts the SRAMs %.1f ps after the flops" $name $trial]
        if {abs($trial) < abs($best_lateness)} {
            set best $name
            set best_lateness $trial
        }
    }
    $clock_iterm disconnect
    $clock_iterm connect [$block findNet $best]
    estimate_parasitics -placement
    puts [format "clock: [$gate_inst getName]/CLK from %s to %s, SRAMs %.1f ps after the flops, %.1f ps before" \
        [$original getName] $best $best_lateness $lateness]
}

# Flat insertion and skew at both scenes, each held to its budget. The slices' sinks are
# their pin's arrival plus the slice's own least, mean and latest insertion.
proc top_report_clocks {prefix} {
    lassign [top_clock_sinks] flops macros
    set failures {}
    set out [open $prefix.clocks.txt w]
    puts $out [format "%-5s %-28s %9s" scene figure ps]
    foreach scene {SS FF} {
        lassign [slice_clock_figures $scene] slice_mean slice_least slice_latest
        set pins {}
        foreach pin [get_pins u_slice*/clk] {
            lappend pins [top_pin_arrival $pin $scene]
        }
        set values {}
        foreach pin $flops {
            lappend values [top_pin_arrival $pin $scene]
        }
        set macro_values {}
        foreach pin $macros {
            lappend macro_values [top_pin_arrival $pin $scene]
        }
        set top_all [concat $values $macro_values]
        set top_least [tcl::mathfunc::min {*}$top_all]
        set top_latest [tcl::mathfunc::max {*}$top_all]
        set pin_least [tcl::mathfunc::min {*}$pins]
        set pin_latest [tcl::mathfunc::max {*}$pins]
        set slice_centre [expr {[mean_of $pins] + $slice_mean}]
        set flat_least [expr {min($top_least, $pin_least + $slice_least)}]
        set flat_latest [expr {max($top_latest, $pin_latest + $slice_latest)}]
        set figures [list \
            "slice pins, earliest" $pin_least \
            "slice pins, latest" $pin_latest \
            "slice pins, spread" [expr {$pin_latest - $pin_least}] \
            "slice sinks, mean" $slice_centre \
            "top flops, mean" [mean_of $values] \
            "top sinks, earliest" $top_least \
            "top sinks, latest" $top_latest \
            "table SRAMs, latest" [tcl::mathfunc::max {*}$macro_values] \
            "top against slice mean" [expr {max($top_latest - $slice_centre, $slice_centre - $top_least)}] \
            "flat insertion" $flat_latest \
            "flat skew" [expr {$flat_latest - $flat_least}]]
        foreach {name value} $figures {
            puts $out [format "%-5s %-28s %9.1f" $scene $name $value]
        }
        dict set budget $scene [dict create \
            "slice pins, latest" $::env(CLOCK_TOP_SHARE) \
            "slice pins, spread" $::env(CLOCK_SLICE_PIN_SKEW) \
            "top against slice mean" $::env(CLOCK_TOP_TO_SLICE_MEAN) \
            "flat insertion" $::env(CLOCK_FLAT_INSERTION) \
            "flat skew" $::env(CLOCK_FLAT_SKEW)]
        foreach {name value} $figures {
            if {[dict exists $budget $scene $name]} {
                set limit [dict get $budget $scene $name]
                set verdict [expr {$value <= $limit ? "ok  " : "FAIL"}]
                if {$verdict eq "FAIL"} {
                    lappend failures "$scene $name"
                }
                puts $out [format "%s  %-5s %-28s %9.1f against %s" $verdict $scene $name $value $limit]
            }
        }
    }
    close $out
    foreach scene {SS FF} {
        report_clock_skew -scenes $scene > $prefix.skew_$scene.rpt
        report_clock_latency -scenes $scene > $prefix.latency_$scene.rpt
    }
    puts "clocks:\n[exec cat $prefix.clocks.txt]"
    return $failures
}

# Worst slack and total negative slack of one scene, in ps
proc top_scene_slack {scene delay} {
    set total 0.0
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path_end slack]}]
    }
    # One path comes back for each group, in no order of slack
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "timing: no $delay path at $scene"
    }
    return [list $worst $total]
}

# Setup binds at SS and hold at FF; both are written for both scenes
proc top_report_corners {prefix} {
    set out [open $prefix.corners.txt w]
    puts $out [format "%-5s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene {SS FF} {
        lassign [top_scene_slack $scene max] setup_worst setup_total
        lassign [top_scene_slack $scene min] hold_worst hold_total
        puts $out [format "%-5s %10.1f %10.1f %10.1f %10.1f" $scene $setup_worst $setup_total $hold_worst $hold_total]
    }
    close $out
    report_checks -path_delay max -scenes SS -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $prefix.max_SS.rpt
    report_checks -path_delay min -scenes FF -group_path_count 10 -fields {slew} -digits 1 > $prefix.min_FF.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt
    puts "corners:\n[exec cat $prefix.corners.txt]"
}

# The tester drives rst_n and presetn on their clocks in the scan modes, where their hold is
# checked from the mean arrival. The functional constraints leave that check out, so hold
# repair is given it here, with the same budgets.
proc top_reset_hold_budgets {} {
    unset_path_exceptions -hold -from [get_ports rst_n]
    unset_path_exceptions -hold -from [get_ports presetn]
    unset_input_delay -clock clk [get_ports rst_n]
    unset_input_delay -clock pclk [get_ports presetn]
    set_input_delay {*}$::clk_outside 0 [get_ports rst_n]
    set_input_delay {*}$::pclk_outside 0 [get_ports presetn]
}
