# Verdicts and the flat design load, shared by the flat timing, clock and target scripts

set flat_misses 0
set flat_errors 0
set flat_judged {}

proc flat_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "setting $name is not given"
    }
    return $default
}

proc flat_figure {text} {
    puts "figure  $text"
}

proc flat_note {text} {
    puts "note    $text"
}

proc flat_error {text} {
    puts "ERROR   $text"
    incr ::flat_errors
}

# Keys of the project's own open items: the first word of each pending row that has no colon
proc flat_read_pending {{file ""}} {
    if {$file eq ""} {
        set file [flat_setting FLAT_PENDING signoff/pending]
    }
    if {![file readable $file]} {
        error "no pending list $file"
    }
    set keys {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+\S} $line -> key]} {
            error "pending row without a reason in $file: [string trim $line]"
        }
        if {[string first : $key] < 0} {
            lappend keys $key
        }
    }
    close $in
    return $keys
}

# A miss fails the run unless its key stands in the pending list
proc flat_judge {key met text} {
    dict lappend ::flat_judged $key $met
    if {$met} {
        puts "ok      $key  $text"
    } elseif {$key in $::flat_pending} {
        puts "pending $key  $text"
    } else {
        puts "MISS    $key  $text"
        incr ::flat_misses
    }
}

# A listed key that is met at every figure is a stale row. Where a session holds only part of a
# key's figures (one mode and corner), the collector over all sessions decides instead.
proc flat_finish {name {whole 1}} {
    dict for {key results} $::flat_judged {
        if {$key in $::flat_pending && 0 ni $results} {
            if {$whole} {
                flat_error "pending row $key is stale: met at every figure"
            } else {
                flat_note "$key is met at every figure of this session and stands in the pending list"
            }
        }
    }
    if {[dict size $::flat_judged] == 0 && $::flat_errors == 0} {
        flat_error "no figure was judged"
    }
    if {$::flat_errors > 0 || $::flat_misses > 0} {
        puts "$name: failed, $::flat_misses misses not in the pending list and $::flat_errors errors"
        exit 1
    }
    set open 0
    dict for {key results} $::flat_judged {
        if {0 in $results} {
            incr open
        }
    }
    if {$open > 0} {
        puts "$name: open, every miss is listed in the pending list"
    } else {
        puts "$name: passed"
    }
    exit 0
}

# Run the body and turn any Tcl or tool error into a failed run
proc flat_run {name body {whole 1}} {
    if {[catch {uplevel #0 $body} message]} {
        flat_error "$name could not run: $message"
    }
    flat_finish $name $whole
}

proc flat_require {files} {
    foreach file $files {
        if {![file readable $file]} {
            error "missing input $file"
        }
    }
}

# Both levels' routed netlists at one corner, linked with the hierarchy kept so that each slice
# instance takes the slice's own parasitics, then one mode's constraints with propagated clocks
proc flat_load {corner mode} {
    set platform [flat_setting FLAT_PLATFORM]
    set top_netlist [flat_setting FLAT_TOP_NETLIST]
    set slice_netlist [flat_setting FLAT_SLICE_NETLIST]
    set top_spef [flat_setting FLAT_TOP_SPEF]
    set slice_spef [flat_setting FLAT_SLICE_SPEF]
    set sdc [flat_setting FLAT_SDC constraints/dvu_$mode.sdc]
    if {$corner ni {SS TT FF}} {
        error "unknown corner $corner"
    }

    set tech_lef $platform/lef/asap7_tech_1x_201209.lef
    set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
    set sram_names {fakeram7_256x32 fakeram_256x64 fakeram7_128x64 fakeram_256x128}
    set sram_lefs [lmap name $sram_names { string cat $platform/lef/$name.lef }]
    set library_dir $platform/lib/NLDM
    set cell_libs {}
    foreach vt {RVT LVT SLVT} {
        lappend cell_libs $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend cell_libs $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend cell_libs $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend cell_libs $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend cell_libs $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    set sram_libs [lmap name $sram_names { string cat $library_dir/$name.lib }]
    flat_require [list $tech_lef {*}$cell_lefs {*}$sram_lefs {*}$cell_libs {*}$sram_libs \
        $top_netlist $slice_netlist $top_spef $slice_spef $sdc]

    # Views
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] {
        read_lef $lef
    }
    foreach lib $cell_libs {
        read_liberty $lib
    }
    # The SRAMs have one typical view, used at every corner
    foreach lib $sram_libs {
        read_liberty $lib
    }

    # Netlists
    read_verilog $slice_netlist
    read_verilog $top_netlist
    link_design -hier dvu
    set slices [lsort [lmap cell [get_cells -filter "ref_name =~ dvu_slice*" *] { get_full_name $cell }]]
    if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
        error "the top holds slice instances '$slices', not u_slice0 to u_slice3"
    }
    flat_figure "design: top $top_netlist and four copies of $slice_netlist, corner $corner, mode $mode"

    # Parasitics
    read_spef $top_spef
    foreach slice $slices {
        read_spef -path $slice $slice_spef
    }
    flat_check_annotation

    # Constraints
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    flat_amend_constraints $mode $sram_names

    # A load set by the SDC after the parasitics counts only once they are read again
    read_spef $top_spef
    return $slices
}

# Every driver with a load must be annotated, and none only in part
proc flat_check_annotation {} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
        error "parasitic annotation report not understood"
    }
    # A driver counts as loaded when its net holds any other pin or a port. The net is the local
    # one, so an output of a slice reaches its loads through the hierarchical pin.
    set loaded {}
    set listed 0
    foreach line [split $report \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        incr listed
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "unannotated driver $name is not a pin"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        if {[llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]] > 0} {
            lappend loaded $name
        }
    }
    if {$listed != $unannotated + $partial} {
        error "parasitic annotation report lists $listed drivers, not [expr {$unannotated + $partial}]"
    }
    if {$partial > 0} {
        flat_error "parasitics: $partial drivers are annotated only in part"
    }
    if {[llength $loaded] > 0} {
        flat_error "parasitics: [llength $loaded] drivers with loads have none, such as [lindex $loaded 0]"
    } else {
        flat_figure "parasitics: every loaded driver is annotated, and the $unannotated drivers without a load have none"
    }
}

# The top's SDC was written with the slice as a block. Report each line that reads differently
# when the slice's own cells are in the design, and amend where the slice's SDC says more.
proc flat_amend_constraints {mode sram_names} {
    if {![info exists ::sram_cells]} {
        error "the SDC no longer leaves sram_cells, so its SRAM derate can't be checked"
    }
    set derated [lmap cell $::sram_cells { get_property $cell name }]
    set missing {}
    foreach name $sram_names {
        if {$name ni $derated} {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        # The slice's SDC gives its own typical-only SRAMs 10% each way; the top's names only its two.
        set cells [get_lib_cells [lmap name $missing { string cat */ $name }]]
        set_timing_derate -early 0.90 -cell_delay $cells
        set_timing_derate -late 1.10 -cell_delay $cells
        flat_note "sdc: the SRAM derate names only $derated; the slice's 10% is added here for $missing"
    }

    if {[info exists ::clk_outside] && [llength $::clk_outside] == 4} {
        set reference [lindex $::clk_outside 3]
        set name [get_full_name $reference]
        set arrival [expr {([get_property $reference arrival_min_rise] + [get_property $reference arrival_max_rise]) / 2}]
        set where [expr {[string match u_slice* $name] ? "a slice register" : "a top register"}]
        flat_note [format "sdc: port budgets count from %s (%s, %.1f ps), the register nearest the mean over both levels" \
            $name $where $arrival]
    } else {
        error "the SDC left no reference pin for the port budgets (clk_outside)"
    }

    flat_note "sdc: the slice's port budgets give way to the paths themselves, and its clock, derates and case analysis come from the top"
}

# Verdict over the sessions of one check, each with its log and exit status in dir. A listed key
# that no session missed is a stale row.
proc flat_collect {name pending_file dir runs} {
    set ::flat_pending [flat_read_pending $pending_file]
    set failed 0
    set open 0
    set judged {}
    foreach run $runs {
        set log $dir/$run.log
        set status_file $dir/$run.status
        if {![file readable $log] || ![file readable $status_file]} {
            puts "ERROR   $name $run: no log or exit status in $dir"
            incr failed
            continue
        }
        set in [open $log]
        set lines [split [read $in] \n]
        close $in
        set in [open $status_file]
        set status [string trim [read $in]]
        close $in

        set closing ""
        foreach line $lines {
            if {[regexp {^(ok|MISS|pending|ERROR|note|figure) } $line]} {
                puts $line
            }
            if {[regexp {^(ok|MISS|pending) +(\S+)  } $line -> verdict key]} {
                dict lappend judged $key $verdict
            }
            if {[string match "$name: *" $line] || [string match "$name *: *" $line]} {
                set closing $line
            }
        }
        if {$closing eq ""} {
            puts "ERROR   $name $run: the session left no closing line"
            incr failed
        } else {
            puts $closing
        }
        if {$status ne "0" || ![regexp {: (passed|open)} $closing -> verdict]} {
            puts "ERROR   $name $run: failed, exit status $status"
            foreach line [lrange [lsearch -all -inline -not -regexp $lines {^(read|wrote) |^\s*$}] end-4 end] {
                puts "        $line"
            }
            incr failed
        } elseif {$verdict eq "open"} {
            incr open
        }
    }

    dict for {key verdicts} $judged {
        if {$key in $::flat_pending && "pending" ni $verdicts && "MISS" ni $verdicts} {
            puts "ERROR   $name: pending row $key is stale, met in every session"
            incr failed
        }
    }
    if {[dict size $judged] == 0} {
        puts "ERROR   $name: no session judged a figure"
        incr failed
    }
    if {$failed > 0} {
        puts "$name: failed, $failed of [llength $runs] sessions or rows"
        return 1
    }
    if {$open > 0} {
        puts "$name: open in $open of [llength $runs] sessions, every miss is listed in the pending list"
    } else {
        puts "$name: passed in all [llength $runs] sessions"
    }
    return 0
}

# tclsh scripts/flat_common.tcl collect NAME PENDING DIR RUN...
if {[info exists ::argv0] && [file tail $::argv0] eq "flat_common.tcl"} {
    lassign $::argv command name pending dir
    if {$command ne "collect" || [llength $::argv] < 5} {
        puts stderr "usage: tclsh flat_common.tcl collect NAME PENDING DIR RUN..."
        exit 2
    }
    if {[catch {flat_collect $name $pending $dir [lrange $::argv 4 end]} result]} {
        puts "ERROR   $name: the verdict could not be drawn: $result"
        exit 1
    }
    exit $result
}
