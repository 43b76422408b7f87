# Clock-pin slew at TT, mended on the routed database by resizing leaf buffers

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/platform.tcl
source $flow_dir/route_checks.tcl

dvu_read_libraries TT
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
dvu_set_layers
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing

set block [ord::get_db_block]
set aim $::env(ECO_CLOCK_SLEW)
set sizes $::env(ECO_CLOCK_BUFFERS)

# Slew at the register and macro clock pins of a net, as sign-off reads it. Inputs of
# further clock buffers are left out: a root buffer of the gated BIST tree drove 59 ps
# into its level-3 buffers across the slice's height, which costs only arrival time.
proc dvu_sink_slew {net} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        if {[string match clkbuf_* [get_full_name $pin]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Leaf buffers over the aim
# The tree builder sized each leaf on estimated wires, and a few leaves with a wide spread of
# registers came out over the limit once routed. Each steps up the buffer list until its
# sinks meet the aim, in the same place, so that only its own two nets are routed again.
set resized {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || ![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    set before [dvu_sink_slew $net]
    if {$before <= $aim} {
        continue
    }
    set after $before
    while {$after > $aim && $index < [llength $sizes] - 1} {
        incr index
        replace_cell [$inst getName] [lindex $sizes $index]
        set after [dvu_sink_slew $net]
    }
    puts [format "eco: %s %s -> %s, sink slew at TT %.1f -> %.1f ps" [$inst getName] $master \
        [lindex $sizes $index] $before $after]
    lappend resized $inst
    if {$after > $aim} {
        error "eco: [$inst getName] still drives [format %.1f $after] ps at its largest size"
    }
}
puts "eco: [llength $resized] leaf buffers resized"

# Legalize the resized cells alone
if {[llength $resized] > 0} {
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $resized {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Their nets are routed again
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1
}

extract_parasitics -for_timing
foreach inst $resized {
    set net [[$inst findITerm Y] getNet]
    puts [format "eco: %s routed, sink slew at TT %.1f ps" [$inst getName] [dvu_sink_slew $net]]
}

set faults [check_wiring]
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_5_eco_check_drc.rpt
set violations [dvu_count_markers $::env(REPORTS_DIR)/5_5_eco_check_drc.rpt]
puts "eco: $violations router violations, $faults wiring faults"
write_db $::env(RESULTS_DIR)/5_eco.odb
if {$violations != 0 || $faults != 0} {
    error "eco: $violations router violations and $faults wiring faults left"
}
