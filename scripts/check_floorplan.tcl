# Floorplan and scan targets of one level's placed DEF, for openroad; make check-floorplan sets CHECK_*

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}
proc pass {message} {
    puts "ok   $message"
}
proc finish {} {
    if {$::failures > 0} {
        puts "check_floorplan $::level: $::failures failures"
        exit 1
    }
    puts "check_floorplan $::level: passed"
    exit 0
}

foreach name {CHECK_LEVEL CHECK_DEF CHECK_CONFIG CHECK_LEFS CHECK_LIBS CHECK_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        set level "?"
        fail "setting $name is not given"
        finish
    }
}
set level $::env(CHECK_LEVEL)
if {$level ni {dvu dvu_slice}} {
    fail "unknown level $level"
    finish
}
set inputs [list $::env(CHECK_DEF) $::env(CHECK_CONFIG) $::env(CHECK_SDC) {*}$::env(CHECK_LEFS) {*}$::env(CHECK_LIBS)]
if {$level eq "dvu"} {
    lappend inputs $::env(CHECK_GUIDE)
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
if {$failures > 0} {
    finish
}

# Flow settings: 'export NAME = value' lines, with $(NAME) taken from earlier lines or the environment
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        while {[regexp {\$\(([A-Z_][A-Z0-9_]*)\)} $value whole inner]} {
            if {[dict exists $settings $inner]} {
                set replacement [dict get $settings $inner]
            } elseif {[info exists ::env($inner)]} {
                set replacement $::env($inner)
            } else {
                set replacement ""
            }
            set value [string map [list $whole $replacement] $value]
        }
        dict set settings $name $value
    }
}
close $config
proc setting {name} {
    if {![dict exists $::settings $name]} {
        fail "flow setting $name is missing"
        return ""
    }
    return [dict get $::settings $name]
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc box_um {box} {
    return [format "(%.3f %.3f %.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Level targets
if {$level eq "dvu"} {
    set expected_chains 6
    set max_layer M7
} else {
    set expected_chains 10
    set max_layer M6
}
set chain_limit 1500
set utilization_band {60 68}
set aspect_band {1.4 1.6}
set channel_limit 12.0

# Utilization: cells (taps included, fill left out) over the rows outside placement blockages
set row_area 0.0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set area [expr {double([$row_box dx]) * [$row_box dy]}]
    foreach blockage [$block getBlockages] {
        set blocked [$blockage getBBox]
        set dx [expr {min([$row_box xMax], [$blocked xMax]) - max([$row_box xMin], [$blocked xMin])}]
        set dy [expr {min([$row_box yMax], [$blocked yMax]) - max([$row_box yMin], [$blocked yMin])}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area - double($dx) * $dy}]
        }
    }
    set row_area [expr {$row_area + $area}]
}
set cell_area 0.0
set cells {}
set blocks {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend blocks $inst
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    lappend cells $inst
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
if {$unplaced > 0} {
    fail "placement: $unplaced cells are not placed"
}
if {$row_area <= 0} {
    fail "utilization: no rows outside blockages"
} else {
    set utilization [expr {100.0 * $cell_area / $row_area}]
    lassign $utilization_band low high
    set text [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2 of rows), band %d to %d%%" \
        $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] $low $high]
    if {$utilization < $low || $utilization > $high} {
        fail $text
    } else {
        pass $text
    }
}

# Macro keep-outs, orientation and legality
set halo [setting MACRO_PLACE_HALO]
if {[llength $halo] != 2} {
    fail "keep-outs: MACRO_PLACE_HALO is '$halo', not 'x y'"
    set halo {0 0}
}
set halo_x [expr {round([lindex $halo 0] * $dbu)}]
set halo_y [expr {round([lindex $halo 1] * $dbu)}]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
foreach inst $blocks {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        fail "macro $name is rotated ($orient)"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name [box_um $box] is not inside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        fail "macro $name [box_um $box] is off the manufacturing grid"
    }
    foreach other $blocks {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    set intruders {}
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$cell_box xMax] &&
            [$cell_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$cell_box yMax]} {
            lappend intruders [$cell getName]
        }
    }
    if {[llength $intruders] > 0} {
        fail "keep-out of $name holds [llength $intruders] cells, such as [lindex $intruders 0]"
    }
}
pass "macros: [llength $blocks] checked for orientation, legality and keep-outs"

# Pins by interface
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return ""
}
proc pin_edge {box} {
    set die $::die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set layer_index [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set layer_index [$layer getName] [$layer getRoutingLevel]
    }
}
set max_level [dict get $layer_index $max_layer]

if {$level eq "dvu"} {
    set spine_west [[[$block findInst u_slice0] getBBox] xMax]
    set spine_east [[[$block findInst u_slice2] getBBox] xMin]
}
set edge_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box [pin_box $bterm]
    if {$box eq ""} {
        fail "pin $name is not placed"
        continue
    }
    set edge [pin_edge $box]
    set pin_layer [[$box getTechLayer] getName]
    if {[dict get $layer_index $pin_layer] > $max_level} {
        fail "pin $name is on $pin_layer, above $max_layer"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$level eq "dvu"} {
        if {[string match snoop_* $name] || [string match refetch_* $name]} {
            set wanted west
        } elseif {[string match grant_* $name]} {
            set wanted east
        } elseif {$name eq "clk"} {
            set wanted south
            if {$edge eq "south" && [um $x] > 0.05 * $die_width} {
                fail "pin clk at x [format %.1f [um $x]] is not at the southwest corner"
            }
        } elseif {[regexp {^(rst_n|pclk|presetn|apb_.*|test_mode|scan_.*)$} $name]} {
            set wanted south
            if {$edge eq "south" && ($x < $spine_west || $x > $spine_east)} {
                fail "pin $name at x [format %.1f [um $x]] is outside the spine's south end"
            }
        } else {
            fail "pin $name has no interface side"
            continue
        }
    } else {
        set wanted east
        if {$name eq "clk" && abs([um $y] - $die_height / 2) > 0.1 * $die_height} {
            fail "pin clk at y [format %.1f [um $y]] is not in the middle of the east edge"
        }
        if {$name ni {clk reset_n test_mode}} {
            regexp {^([a-z]+)_} $name -> prefix
            lappend edge_pins [list $y $prefix]
        }
    }
    if {$edge ne $wanted} {
        fail "pin $name is on the $edge edge, not $wanted"
    }
}
if {$level eq "dvu_slice"} {
    set runs [dict create]
    set previous ""
    foreach item [lsort -integer -index 0 $edge_pins] {
        set prefix [lindex $item 1]
        if {$prefix ne $previous} {
            dict incr runs $prefix
            set previous $prefix
        }
    }
    dict for {prefix count} $runs {
        if {$count > 1} {
            fail "ports ${prefix}_ are not grouped: $count runs along the edge"
        }
    }
}
pass "pins: [llength [$block getBTerms]] checked for edge and layer"

# Top: slices, channels and die aspect
if {$level eq "dvu"} {
    foreach {name wanted} {u_slice0 R0 u_slice1 MX u_slice2 MY u_slice3 R180} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "slice $name is missing"
            continue
        }
        if {[$inst getOrient] ne $wanted} {
            fail "slice $name is [$inst getOrient], not $wanted"
        }
        # On track: every signal pin of the slice lies on a routing track of its layer
        set off_track 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            lassign [lindex [$iterm getGeometries] 0] layer geometry
            set grid [$block findTrackGrid $layer]
            if {$grid eq "NULL"} {
                incr off_track
                continue
            }
            if {[$layer getDirection] eq "HORIZONTAL"} {
                set centre [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
                set tracks [$grid getGridY]
            } else {
                set centre [expr {([$geometry xMin] + [$geometry xMax]) / 2}]
                set tracks [$grid getGridX]
            }
            if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
                incr off_track
            }
        }
        if {$off_track > 0} {
            fail "slice $name has $off_track pins off the top's tracks"
        }
    }
    foreach {south north side} {u_slice0 u_slice1 west u_slice2 u_slice3 east} {
        set gap [um [expr {[[[$block findInst $north] getBBox] yMin] - [[[$block findInst $south] getBBox] yMax]}]]
        if {$gap <= 0 || $gap > $channel_limit} {
            fail [format "%s channel is %.2f um, limit %.1f" $side $gap $channel_limit]
        } else {
            pass [format "%s channel %.2f um" $side $gap]
        }
    }
    pass [format "spine %.2f um" [um [expr {$spine_east - $spine_west}]]]
    set aspect [expr {$die_width / $die_height}]
    lassign $aspect_band low high
    if {$aspect < $low || $aspect > $high} {
        fail [format "die %.2f x %.2f um has aspect %.2f, band %.1f to %.1f" $die_width $die_height $aspect $low $high]
    } else {
        pass [format "die %.2f x %.2f um, aspect %.2f:1" $die_width $die_height $aspect]
    }
}

# Scan chains, traced from scan_in through buffers to scan_out
proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc loads {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend found {*}[loads [$out getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}
set scan_flops 0
set plain_flops {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
        incr scan_flops
    } elseif {[$master isSequential] && ![regexp {^(ICG|DLL|DHL)} [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $plain_flops] > 0} {
    fail "scan: [llength $plain_flops] flops are not scan flops, such as [lindex $plain_flops 0]"
}
if {[setting SCAN_CHAINS] ne $expected_chains} {
    fail "flow setting SCAN_CHAINS is [setting SCAN_CHAINS], not $expected_chains"
}
if {[setting SCAN_CHAIN_LIMIT] eq "" || [setting SCAN_CHAIN_LIMIT] > $chain_limit} {
    fail "flow setting SCAN_CHAIN_LIMIT is [setting SCAN_CHAIN_LIMIT], above $chain_limit"
}
set stitched 0
set lengths {}
for {set chain 0} {$chain < $expected_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        fail "scan: no port scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set ending ""
    while {1} {
        set next {}
        foreach load [loads $net] {
            if {[string match *dbBTerm* $load]} {
                if {[string match scan_out* [$load getName]]} {
                    lappend next $load
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend next $load
            }
        }
        if {[llength $next] != 1} {
            fail "scan: chain $chain breaks after $length flops ([llength $next] scan loads)"
            break
        }
        set item [lindex $next 0]
        if {[string match *dbBTerm* $item]} {
            set ending [$item getName]
            break
        }
        set flop [$item getInst]
        set last [$flop getName]
        incr length
        if {$length > $scan_flops} {
            fail "scan: chain $chain loops"
            break
        }
        set out [$flop findITerm QN]
        if {$out eq "NULL"} {
            set out [$flop findITerm Q]
        }
        set net [$out getNet]
    }
    if {$ending ne "" && $ending ne "scan_out\[$chain\]"} {
        fail "scan: chain $chain ends on $ending"
    }
    if {$length > $chain_limit} {
        fail "scan: chain $chain has $length flops, limit $chain_limit"
    }
    if {[string match *stage1* $last]} {
        fail "scan: chain $chain ends on a synchronizer's first stage ($last)"
    }
    lappend lengths $length
    incr stitched $length
}
if {$stitched != $scan_flops} {
    fail "scan: chains hold $stitched of $scan_flops scan flops"
}
pass "scan: $expected_chains chains expected, lengths [join $lengths {, }]"

# Top: slice chains pass through, scan_in[6+10s+i] to slice s's scan_in[i]
if {$level eq "dvu"} {
    set missing_ports 0
    for {set slice 0} {$slice < 4} {incr slice} {
        set inst [$block findInst u_slice$slice]
        for {set index 0} {$index < 10} {incr index} {
            set bit [expr {6 + 10 * $slice + $index}]
            set port_in [$block findBTerm "scan_in\[$bit\]"]
            set pin_out [$inst findITerm "scan_out\[$index\]"]
            if {$port_in eq "NULL" || $pin_out eq "NULL"} {
                incr missing_ports
                continue
            }
            set reached [loads [$port_in getNet]]
            set found 0
            foreach load $reached {
                if {[string match *dbITerm* $load] && [$load getInst] eq $inst &&
                    [[$load getMTerm] getName] eq "scan_in\[$index\]"} {
                    set found 1
                }
            }
            set out_found 0
            foreach load [loads [$pin_out getNet]] {
                if {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$bit\]"} {
                    set out_found 1
                }
            }
            if {!$found || !$out_found} {
                fail "scan: u_slice$slice chain $index does not pass through scan_in/scan_out\[$bit\]"
            }
        }
    }
    if {$missing_ports > 0} {
        fail "scan: $missing_ports slice chains have no top scan port or slice pin"
    }
    pass "scan: slice chains pass through"
}

# Routing layers of the flow settings and of the drawn wires
set min_setting [setting MIN_ROUTING_LAYER]
set max_setting [setting MAX_ROUTING_LAYER]
if {$max_setting ne $max_layer} {
    fail "flow setting MAX_ROUTING_LAYER is $max_setting, not $max_layer"
}
if {![dict exists $layer_index $min_setting] || [dict get $layer_index $min_setting] > [dict get $layer_index $max_layer]} {
    fail "flow setting MIN_ROUTING_LAYER is $min_setting"
}
set wrong_wires 0
set def_file [open $::env(CHECK_DEF)]
set in_nets 0
foreach line [split [read $def_file] \n] {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets} {
        foreach {whole layer_name} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line] {
            if {[dict exists $layer_index $layer_name] && [dict get $layer_index $layer_name] > $max_level} {
                incr wrong_wires
            }
        }
    }
}
close $def_file
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer eq "NULL"} {
                set layer [[$sbox getBlockVia] getTopLayer]
            }
            set level_here [expr {[dict exists $layer_index [$layer getName]] ? [dict get $layer_index [$layer getName]] : 0}]
            if {$level_here > $max_level && ($level eq "dvu_slice" || [$net getSigType] ni {POWER GROUND})} {
                incr wrong_wires
            }
        }
    }
}
if {$wrong_wires > 0} {
    fail "layers: $wrong_wires wires lie above $max_layer where only power may be"
}
if {$level eq "dvu"} {
    set slice_master [[ord::get_db] findMaster dvu_slice]
    set slice_levels {}
    foreach mterm [$slice_master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                lappend slice_levels [dict get $layer_index [[$geometry getTechLayer] getName]]
            }
        }
    }
    foreach obstruction [$slice_master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [dict exists $layer_index [$layer getName]]} {
            lappend slice_levels [dict get $layer_index [$layer getName]]
        }
    }
    if {[llength $slice_levels] > 0 && [tcl::mathfunc::max {*}$slice_levels] > [dict get $layer_index M6]} {
        fail "layers: the slice abstract uses layers above M6"
    }
}
pass "layers: signals up to $max_layer"

# Top: each trunk segment in its layer's direction, from the trunk's global route
if {$level eq "dvu"} {
    set guides [dict create]
    set guide_file [open $::env(CHECK_GUIDE)]
    set current ""
    foreach line [split [read $guide_file] \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] == 1 && $words ni {( )}} {
            set current [lindex $words 0]
        } elseif {[llength $words] == 5} {
            dict lappend guides $current $words
        } elseif {[llength $words] != 0 && $words ni {( )}} {
            fail "trunk: unreadable guide line '$line'"
        }
    }
    close $guide_file
    set trunk_nets {}
    foreach net [$block getNets] {
        if {[regexp {^clk(_trunk_[0-9]+|_root|_tap_[a-z]+)?$} [$net getName]]} {
            lappend trunk_nets $net
        }
    }
    foreach name {clk clk_trunk_0 clk_root clk_tap_south clk_tap_north} {
        if {[$block findNet $name] eq "NULL"} {
            fail "trunk: net $name is not in the design"
        }
    }
    set segments 0
    foreach net $trunk_nets {
        set name [$net getName]
        if {[$net getNonDefaultRule] eq "NULL"} {
            fail "trunk: $name has no non-default rule"
        }
        if {![dict exists $guides $name]} {
            fail "trunk: $name is not routed"
            continue
        }
        foreach guide [dict get $guides $name] {
            lassign $guide x1 y1 x2 y2 layer_name
            set length_x [um [expr {abs($x2 - $x1)}]]
            set length_y [um [expr {abs($y2 - $y1)}]]
            if {max($length_x, $length_y) < 5.0} {
                continue
            }
            incr segments
            set direction [expr {$length_x > $length_y ? "HORIZONTAL" : "VERTICAL"}]
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL" || [$layer getDirection] ne $direction} {
                fail "trunk: $name runs [string tolower $direction] on $layer_name"
            }
            if {$direction eq "VERTICAL" && $layer_name ne "M7" || $direction eq "HORIZONTAL" && $layer_name ne "M6"} {
                fail "trunk: $name runs [string tolower $direction] on $layer_name, not on M7 north or M6 east"
            }
        }
    }
    pass "trunk: [llength $trunk_nets] nets, $segments segments"
}

# Supply pins on their nets, and each supply net's grid
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                incr open_supplies
                if {$open_supplies <= 5} {
                    fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
                }
            }
        }
    }
}
if {$open_supplies > 5} {
    fail "supply: $open_supplies supply pins in all are not on a supply net"
}
foreach supply {VDD VSS} {
    if {[$block findNet $supply] eq "NULL"} {
        fail "supply: no net $supply"
    } elseif {[catch {check_power_grid -net $supply} result] || $result == 0} {
        fail "supply: check_power_grid fails on $supply"
    }
}

# Constraints on the placed design, in a session of their own so that every warning of the SDC read is seen
set sta_script [file join [file dirname $::env(CHECK_DEF)] check_floorplan_sta.tcl]
set script [open $sta_script w]
foreach lef $::env(CHECK_LEFS) {
    puts $script [list read_lef $lef]
}
foreach lib $::env(CHECK_LIBS) {
    puts $script [list read_liberty $lib]
}
puts $script [list read_def $::env(CHECK_DEF)]
puts $script {puts "== sdc begin"}
puts $script [list read_sdc $::env(CHECK_SDC)]
puts $script {puts "== sdc end"}
puts $script {puts "== setup begin"}
puts $script {check_setup -unconstrained_endpoints -verbose}
puts $script {puts "== setup end"}
close $script
if {[catch {exec openroad -no_splash -exit $sta_script 2>@1} sta_log]} {
    fail "constraints: the STA session failed"
}
set section ""
set seen {}
set findings 0
foreach line [split $sta_log \n] {
    if {[regexp {^== (\w+) (begin|end)$} $line -> name edge]} {
        set section [expr {$edge eq "begin" ? $name : ""}]
        lappend seen "$name $edge"
        continue
    }
    if {$section eq "sdc" && [regexp -nocase {warning|error} $line] ||
        $section eq "setup" && [string trim $line] ne ""} {
        incr findings
        if {$findings <= 20} {
            fail "constraints: [string trim $line]"
        }
    }
}
if {$findings > 20} {
    fail "constraints: $findings lines of findings in all"
}
if {$seen ne {{sdc begin} {sdc end} {setup begin} {setup end}}} {
    fail "constraints: the STA session stopped early ([join $seen {, }])"
} else {
    pass "constraints: SDC read without warnings, no unconstrained endpoint"
}

finish
