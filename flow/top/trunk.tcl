# Clock trunk and taps

set trunk_master [$db findMaster $::env(TRUNK_BUFFER)]

proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax]} {
            return $row
        }
    }
    error "trunk: no row at y [microns $y]"
}

proc overlaps_placed {x y width height} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {$x < [$box xMax] && [$box xMin] < $x + $width && $y < [$box yMax] && [$box yMin] < $y + $height} {
            return 1
        }
    }
    return 0
}

# A fixed trunk buffer on the row at y, at the first free site east of x
proc trunk_buffer {name x y} {
    set block [ord::get_db_block]
    set master $::trunk_master
    set row [row_at [expr {round($y * [$block getDbUnitsPerMicron])}]]
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [expr {round($x * [$block getDbUnitsPerMicron])}]
    set left [expr {[$row_box xMin] + (($left - [$row_box xMin]) / $site) * $site}]
    while {[overlaps_placed $left [$row_box yMin] [$master getWidth] [$master getHeight]]} {
        incr left $site
    }
    # The buffer takes its net's name with a suffix, since a netlist reader keeps cells
    # and wires in one namespace
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$row_box yMin]
    $inst setPlacementStatus FIRM
    return $inst
}

proc trunk_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Sinks of the clock before the trunk goes in
set clock_net [$block findNet clk]
$clock_net setSigType CLOCK
set slice_clock_pins {}
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getMaster] eq $slice_master} {
        dict set slice_clock_pins [[$iterm getInst] getName] $iterm
    } else {
        lappend spine_sinks $iterm
    }
}
if {[dict size $slice_clock_pins] != 4} {
    error "trunk: clk reaches [dict size $slice_clock_pins] slice pins, not 4"
}

# Repeaters at even steps along the middle of the west channel; the last is the root
set channel_y [expr {($channel_south + $channel_north) / 2}]
set root_x [expr {($spine_west + $spine_east) / 2}]
set trunk_start [expr {$::env(CLOCK_PIN_X) - 1.0}]
set steps [expr {int(ceil(($root_x - $trunk_start) / $::env(TRUNK_REPEATER_SPACING)))}]
set step [expr {($root_x - $trunk_start) / $steps}]

set trunk_nets [list $clock_net]
set driver_net $clock_net
for {set index 0} {$index <= $steps} {incr index} {
    set name [expr {$index == $steps ? "clk_root" : "clk_trunk_$index"}]
    set buffer [trunk_buffer $name [expr {$trunk_start + $index * $step}] $channel_y]
    [$buffer findITerm A] connect $driver_net
    set driver_net [trunk_net $name]
    [$buffer findITerm Y] connect $driver_net
    lappend trunk_nets $driver_net
}
set root_net $driver_net

# Taps up and down the spine, each level with the clock pins of one row of slices
proc tap {name pins} {
    set first_box [[lindex $pins 0] getBBox]
    set y [microns [expr {([$first_box yMin] + [$first_box yMax]) / 2}]]
    set buffer [trunk_buffer $name $::root_x $y]
    [$buffer findITerm A] connect $::root_net
    set net [trunk_net $name]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    return $net
}
lappend trunk_nets [tap clk_tap_south [list [dict get $slice_clock_pins u_slice0] [dict get $slice_clock_pins u_slice2]]]
lappend trunk_nets [tap clk_tap_north [list [dict get $slice_clock_pins u_slice1] [dict get $slice_clock_pins u_slice3]]]

# The spine's own sinks hang on one buffer beside the root; the tree is built below it later
set spine_buffer [trunk_buffer clk_spine $root_x [expr {$channel_y + $row_height}]]
[$spine_buffer findITerm A] connect $root_net
set spine_net [trunk_net clk_spine]
[$spine_buffer findITerm Y] connect $spine_net
foreach iterm $spine_sinks {
    $iterm disconnect
    $iterm connect $spine_net
}
puts "trunk: [expr {$steps + 1}] buffers to the root, 2 taps, [llength $spine_sinks] spine sinks"

# Double spacing on every trunk net, and no repair on them. The kit's width tables on M6 and
# M7 allow 0.032 and then 0.16 um, so a double width (0.064 um) is not legal and the router
# wrote every trunk wire as a taper at the default rule. The wires keep the least width.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    $net setDoNotTouch 1
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TRUNK_BUFFER) && [string match clk_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Global route of the trunk alone, so that an open or a wrong layer shows at the floorplan
set_top_layers
if {[info exists ::env(TRUNK_ROUTING_TCL)]} {
    source $::env(TRUNK_ROUTING_TCL)
}
# The router refuses nets to unplaced cells, so every other signal net is marked special
# for this one route and given back afterwards.
set held_nets {}
foreach net [$block getNets] {
    if {[lsearch -exact $trunk_nets $net] < 0 && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        $net setSpecial
        lappend held_nets $net
    }
}
global_route -critical_nets_percentage 0
write_guides $::env(RESULTS_DIR)/trunk.guide
foreach net $held_nets {
    $net clearSpecial
}

set unrouted {}
foreach net $trunk_nets {
    if {[llength [$net getGuides]] == 0} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "trunk: no global route for [join $unrouted {, }]"
}
