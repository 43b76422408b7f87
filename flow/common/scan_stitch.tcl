# Scan chains stitched by location, and the scan enable tree

proc dvu_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc dvu_new_buffer {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Nets take names of their own, since a netlist reader keeps cells and wires in one namespace
proc dvu_new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# The net on a port bit, with its drivers taken off when asked
proc dvu_port_net {port_name {free_drivers 0}} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $port_name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [dvu_new_net $port_name]
        $bterm connect $net
    }
    if {$free_drivers} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                # The RTL ties unstitched scan outputs low; drop a tie cell left with no load
                set used 0
                foreach other [$driver getITerms] {
                    if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $driver
                }
            }
        }
    }
    return $net
}

# Orders the flops of one band: west along its lower half, back east along its upper half,
# so that both ends of the chain lie on the east edge with the ports.
proc dvu_band_order {flops} {
    set by_y [lsort -integer -index 2 $flops]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $by_y $half end]]
    return [concat $lower $upper]
}

# Stitches every scan flop into chain_count chains balanced to one flop, in bands from south
# to north, and buffers scan_en as root, one buffer a chain and one a leaf group.
# The clock port that reaches a flop's clock pin, through buffers, inverters and clock gates
proc dvu_clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set next "NULL"
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    error "scan stitch: no clock port reaches [$inst getName]"
}

proc dvu_scan_stitch {chain_count max_length no_end_patterns leaf_size buffer_masters {clock_chains {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    lassign $buffer_masters root_name chain_name leaf_name
    set root_master [$db findMaster $root_name]
    set chain_master [$db findMaster $chain_name]
    set leaf_master [$db findMaster $leaf_name]

    # Scan flops and their centres
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
            if {![$inst isPlaced]} {
                error "scan stitch: [$inst getName] is not placed"
            }
            lappend flops [list $inst {*}[dvu_centre $inst]]
        }
    }
    if {[llength $flops] == 0} {
        error "scan stitch: no scan flops"
    }

    # A chain holds flops of one clock. Each {port count} pair of clock_chains takes the
    # flops clocked from that port into the last chains; the main clock fills the rest.
    set groups {}
    set main_chains $chain_count
    foreach {port count} $clock_chains {
        dict set groups $port {}
        incr main_chains -$count
    }
    set main {}
    foreach flop $flops {
        set port [dvu_clock_port [lindex $flop 0]]
        if {[dict exists $groups $port]} {
            dict lappend groups $port $flop
        } else {
            lappend main $flop
        }
    }

    # Bands of equal count from south to north, in each clock's own chains
    set parts [list $main $main_chains]
    foreach {port count} $clock_chains {
        lappend parts [dict get $groups $port] $count
    }
    set chains {}
    foreach {members count} $parts {
        set flop_count [llength $members]
        if {$flop_count == 0} {
            error "scan stitch: a clock group of $count chains has no flops"
        }
        set longest [expr {($flop_count + $count - 1) / $count}]
        if {$longest > $max_length} {
            error "scan stitch: $flop_count flops need chains of $longest, over $max_length"
        }
        set by_y [lsort -integer -index 2 $members]
        set start 0
        for {set chain 0} {$chain < $count} {incr chain} {
            set size [expr {$flop_count / $count + ($chain < $flop_count % $count ? 1 : 0)}]
            lappend chains [dvu_band_order [lrange $by_y $start [expr {$start + $size - 1}]]]
            incr start $size
        }
    }

    # Scan enable root 4 um inside the core's east edge, level with the scan_en pin
    set enable_net [dvu_port_net scan_en]
    set pin_box [[$block findBTerm scan_en] getBBox]
    set inset [expr {4 * [$block getDbUnitsPerMicron]}]
    set root [dvu_new_buffer $root_master scan_en_root [expr {[[$block getCoreArea] xMax] - $inset}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    [$root findITerm A] connect $enable_net
    set root_net [dvu_new_net scan_en_root_net]
    [$root findITerm Y] connect $root_net

    set chain 0
    foreach members $chains {
        # A chain must not end on the first stage of a synchronizer
        set last [expr {[llength $members] - 1}]
        for {set k $last} {$k > 0} {incr k -1} {
            set name [[lindex $members $k 0] getName]
            set first_stage 0
            foreach pattern $no_end_patterns {
                if {[string match $pattern $name]} {
                    set first_stage 1
                }
            }
            if {!$first_stage} {
                break
            }
        }
        if {$k != $last} {
            set members [concat [lreplace $members $k $k] [list [lindex $members $k]]]
        }

        # Data path: scan_in, QN to SI along the chain, a buffer onto scan_out
        set previous [dvu_port_net "scan_in\[$chain\]"]
        set index 0
        foreach member $members {
            set inst [lindex $member 0]
            [$inst findITerm SI] connect $previous
            set out_iterm [$inst findITerm QN]
            set previous [$out_iterm getNet]
            if {$previous eq "NULL"} {
                set previous [dvu_new_net "scan_chain${chain}_$index"]
                $out_iterm connect $previous
            }
            incr index
        }
        set out_net [dvu_port_net "scan_out\[$chain\]" 1]
        lassign [dvu_centre [lindex $members end 0]] x y
        set out_buffer [dvu_new_buffer $leaf_master scan_out_buffer$chain $x $y]
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm Y] connect $out_net

        # Enable: one buffer for the chain, one for each run of leaf_size flops
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        set count [llength $members]
        set chain_buffer [dvu_new_buffer $chain_master scan_en_chain$chain \
            [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        [$chain_buffer findITerm A] connect $root_net
        set chain_net [dvu_new_net scan_en_chain${chain}_net]
        [$chain_buffer findITerm Y] connect $chain_net

        for {set first 0} {$first < $count} {incr first $leaf_size} {
            set group [lrange $members $first [expr {$first + $leaf_size - 1}]]
            set gx 0
            set gy 0
            foreach member $group {
                incr gx [lindex $member 1]
                incr gy [lindex $member 2]
            }
            set leaf_index [expr {$first / $leaf_size}]
            set leaf [dvu_new_buffer $leaf_master scan_en_leaf${chain}_$leaf_index \
                [expr {$gx / [llength $group]}] [expr {$gy / [llength $group]}]]
            [$leaf findITerm A] connect $chain_net
            set leaf_net [dvu_new_net scan_en_leaf${chain}_${leaf_index}_net]
            [$leaf findITerm Y] connect $leaf_net
            foreach member $group {
                [[lindex $member 0] findITerm SE] connect $leaf_net
            }
        }

        puts [format "scan stitch: chain %d has %d flops, first %s, last %s" $chain $count \
            [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
        incr chain
    }
    return $chains
}

# Buffers and inverters that repair may have put on a chain; it also takes the clock inverters
proc dvu_is_repeater {inst} {
    return [regexp {^(BUFx|HB\d|INVx|CKINVDCx)} [[$inst getMaster] getName]]
}

proc dvu_is_inverter {inst} {
    return [regexp {^(INVx|CKINVDCx)} [[$inst getMaster] getName]]
}

# Scan inputs reached from a net through repeaters only, each with the inverters on its way
proc dvu_scan_sinks {net visited_name {inversions 0}} {
    upvar $visited_name visited
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend sinks [list $inst $inversions]
        } elseif {[dvu_is_repeater $inst] && ![info exists visited([$inst getName])]} {
            set visited([$inst getName]) 1
            set next [expr {$inversions + [dvu_is_inverter $inst]}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend sinks {*}[dvu_scan_sinks [$out getNet] visited $next]
                }
            }
        }
    }
    return $sinks
}

proc dvu_reaches_port {net port_name visited_name} {
    upvar $visited_name visited
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port_name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [dvu_is_repeater $inst] && ![info exists visited([$inst getName])]} {
            set visited([$inst getName]) 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [dvu_reaches_port [$out getNet] $port_name visited]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Traces every chain from scan_in[i] to scan_out[i] and checks count, length, the chain
# ends, that no scan flop is left out and that every scan enable comes from scan_en.
# Writes one line a chain to report_file and raises an error on any fault.
proc dvu_scan_check {chain_count max_length no_end_patterns report_file} {
    set block [ord::get_db_block]
    set faults {}
    set out [open $report_file w]
    # Polarity counts the QN of every flop and any inverter that repair put on the chain
    puts $out [format "%-6s %-7s %-10s %-45s %s" chain flops polarity first last]

    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
            incr scan_flops
        }
    }

    set on_chains 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend faults "chain $chain: no net on scan_in\[$chain\]"
            continue
        }
        set net [$bterm getNet]
        set members {}
        set inversions 0
        while {1} {
            array unset visited
            set sinks [dvu_scan_sinks $net visited]
            array unset visited
            set at_end [dvu_reaches_port $net "scan_out\[$chain\]" visited]
            if {[llength $sinks] == 0 && $at_end} {
                break
            }
            if {[llength $sinks] != 1 || $at_end} {
                lappend faults "chain $chain: [llength $sinks] scan inputs after flop [llength $members], end [expr {$at_end ? {reached} : {not reached}}]"
                break
            }
            lassign [lindex $sinks 0] flop inverters
            incr inversions [expr {$inverters + 1}]
            lappend members [$flop getName]
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL" || [llength $members] > $max_length + 1} {
                lappend faults "chain $chain: broken or too long at [$flop getName]"
                break
            }
        }
        set length [llength $members]
        incr on_chains $length
        if {$length > $max_length} {
            lappend faults "chain $chain: $length flops, over $max_length"
        }
        if {$length > 0} {
            foreach pattern $no_end_patterns {
                if {[string match $pattern [lindex $members end]]} {
                    lappend faults "chain $chain: ends on synchronizer stage [lindex $members end]"
                }
            }
        }
        puts $out [format "%-6d %-7d %-10s %-45s %s" $chain $length [expr {$inversions % 2 ? "inverting" : "true"}] \
            [lindex $members 0] [lindex $members end]]
    }

    if {$on_chains != $scan_flops} {
        lappend faults "$scan_flops scan flops, $on_chains of them on chains"
    }

    # Scan enables
    set enables 0
    array unset reached
    foreach inst [$block getInsts] {
        set se [$inst findITerm SE]
        if {$se eq "NULL" || [$inst findITerm SI] eq "NULL"} {
            continue
        }
        set net [$se getNet]
        if {$net eq "NULL"} {
            lappend faults "[$inst getName]: SE not connected"
            continue
        }
        set name [$net getName]
        if {![info exists reached($name)]} {
            set reached($name) [dvu_scan_enable_root $net]
        }
        if {!$reached($name)} {
            lappend faults "[$inst getName]: SE net $name is not a true copy of scan_en"
        }
        incr enables
    }
    puts $out "scan flops $scan_flops, on chains $on_chains, enables checked $enables"
    foreach fault $faults {
        puts $out "FAULT $fault"
    }
    close $out

    if {[llength $faults] > 0} {
        foreach fault [lrange $faults 0 19] {
            puts "scan check: $fault"
        }
        error "scan check: [llength $faults] faults"
    }
    puts "scan check: $chain_count chains, $on_chains flops, every enable from scan_en"
}

# Walks up a buffer tree to the scan_en port; an odd number of inverters on the way fails
proc dvu_scan_enable_root {net} {
    set inversions 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return [expr {$inversions % 2 == 0}]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![dvu_is_repeater [$driver getInst]]} {
            return 0
        }
        incr inversions [dvu_is_inverter [$driver getInst]]
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}
