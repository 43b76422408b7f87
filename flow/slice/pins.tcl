# Signal ports on the east edge, grouped by prefix, clk in the middle

set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_middle [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]

# Pins sit every eighth M4 track (0.384 um), with 40 tracks between groups
set track_y0 0.012
set track_pitch 0.048
set pin_pitch [expr {8 * $track_pitch}]
set group_gap [expr {40 * $track_pitch}]

proc dvu_ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc dvu_place_group {names y step} {
    upvar track_y0 track_y0 track_pitch track_pitch die_right die_right
    foreach name $names {
        set track [expr {round(($y - $track_y0) / $track_pitch)}]
        place_pin -pin_name $name -layer $::env(IO_PLACER_H) \
            -location [list $die_right [expr {$track_y0 + $track * $track_pitch}]] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
    return $y
}

# North of clk: the scan loop and snoop traffic
set y [expr {$die_middle + $group_gap}]
foreach prefix {req_ res_ snp_ pend_} {
    set y [expr {[dvu_place_group [dvu_ports ${prefix}*] $y $pin_pitch] + $group_gap}]
}

# South of clk: configuration, control and test
set y [expr {$die_middle - $group_gap}]
foreach prefix {cfg_ reset_n bist_ test_mode scan_} {
    set y [expr {[dvu_place_group [lreverse [dvu_ports ${prefix}*]] $y -$pin_pitch] - $group_gap}]
}

dvu_place_group clk $die_middle 0

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "pins: no place for [join $unplaced {, }]"
}
