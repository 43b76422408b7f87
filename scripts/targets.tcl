# Floorplan, Vt and BIST targets of the routed layouts that sign-off does not measure, for openroad

source [file join [file dirname [info script]] flat_common.tcl]

set utilization_band {60 68}
set aspect_band {1.4 1.6}
set channel_limit 12.0
set slvt_limit 32.0
set bist_limit 20000

# A routed DEF in a database of its own, so that both levels can be open at once
proc read_level {def lefs} {
    flat_require [concat $lefs [list $def]]
    set db [odb::dbDatabase_create]
    foreach lef $lefs {
        odb::read_lef $db $lef
    }
    set chip [odb::read_def [$db getTech] $def]
    if {$chip eq "" || $chip eq "NULL"} {
        error "could not read $def"
    }
    return [$chip getBlock]
}

proc um {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc um2 {block value} {
    set dbu [$block getDbUnitsPerMicron]
    return [expr {$value / double($dbu) / $dbu}]
}

# Cell area and counts of one level: logic cells, taps, fill and macros apart
proc cell_summary {block} {
    set summary [dict create logic 0 slvt 0 logic_area 0.0 tap_area 0.0 macro_area 0.0 macros {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        switch -glob -- [$master getType] {
            CORE_SPACER { continue }
            CORE_WELLTAP - ENDCAP* { dict set summary tap_area [expr {[dict get $summary tap_area] + $area}] }
            BLOCK* {
                dict set summary macro_area [expr {[dict get $summary macro_area] + $area}]
                dict lappend summary macros $inst
            }
            CORE* {
                dict incr summary logic
                if {[string match *_SL [$master getName]]} {
                    dict incr summary slvt
                }
                dict set summary logic_area [expr {[dict get $summary logic_area] + $area}]
            }
            default { error "[$inst getName] is a [$master getType] cell, which the count does not know" }
        }
    }
    return $summary
}

# Row area that placement may use: rows less whatever a blockage covers of them
proc free_row_area {block} {
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set blocked {}
        foreach blockage [$block getBlockages] {
            set cover [$blockage getBBox]
            if {[$cover yMin] < [$box yMax] && [$cover yMax] > [$box yMin]} {
                set low [expr {max([$cover xMin], [$box xMin])}]
                set high [expr {min([$cover xMax], [$box xMax])}]
                if {$high > $low} {
                    lappend blocked [list $low $high]
                }
            }
        }
        set covered 0
        set reach [$box xMin]
        foreach span [lsort -integer -index 0 $blocked] {
            lassign $span low high
            set low [expr {max($low, $reach)}]
            if {$high > $low} {
                incr covered [expr {$high - $low}]
                set reach $high
            }
        }
        set area [expr {$area + double([$box xMax] - [$box xMin] - $covered) * ([$box yMax] - [$box yMin])}]
    }
    return $area
}

proc judge_utilization {level block summary} {
    lassign $::utilization_band low high
    set rows [free_row_area $block]
    if {$rows <= 0} {
        error "$level has no free rows"
    }
    set cells [expr {[dict get $summary logic_area] + [dict get $summary tap_area]}]
    set utilization [expr {100.0 * $cells / $rows}]
    flat_judge utilization [expr {$utilization >= $low && $utilization <= $high}] [format \
        "%s utilization %.1f%% (%.0f um2 of cells and taps in %.0f um2 of free rows), band %d to %d%%" \
        $level $utilization [um2 $block $cells] [um2 $block $rows] $low $high]
}

flat_run "flat_targets routed" {
    set ::flat_pending [flat_read_pending]
    set platform [flat_setting FLAT_PLATFORM]
    set kit_lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        lappend kit_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    set slice [read_level [flat_setting FLAT_SLICE_DEF] [concat $kit_lefs \
        $platform/lef/fakeram7_128x64.lef $platform/lef/fakeram_256x128.lef]]
    set top [read_level [flat_setting FLAT_TOP_DEF] [concat $kit_lefs \
        $platform/lef/fakeram7_256x32.lef $platform/lef/fakeram_256x64.lef [flat_setting FLAT_SLICE_LEF]]]
    set slice_cells [cell_summary $slice]
    set top_cells [cell_summary $top]

    # Slice instances at the top
    set slices {}
    set top_srams {}
    foreach inst [dict get $top_cells macros] {
        if {[[$inst getMaster] getName] eq "dvu_slice"} {
            lappend slices $inst
        } else {
            lappend top_srams $inst
        }
    }
    if {[llength $slices] != 4} {
        error "the top places [llength $slices] slices, not 4"
    }
    set slice_macro_area 0.0
    foreach inst $slices {
        set box [$inst getBBox]
        set slice_macro_area [expr {$slice_macro_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
    dict set top_cells macro_area [expr {[dict get $top_cells macro_area] - $slice_macro_area}]

    # Utilization of each partition's free rows; the slice's core figure is the one the outline was sized by
    judge_utilization dvu_slice $slice $slice_cells
    judge_utilization dvu $top $top_cells
    set core [$slice getCoreArea]
    set used [expr {[dict get $slice_cells logic_area] + [dict get $slice_cells tap_area] + [dict get $slice_cells macro_area]}]
    flat_figure [format "dvu_slice cells, taps and SRAMs over the core: %.1f%% (%.0f of %.0f um2)" \
        [expr {100.0 * $used / ([$core dx] * double([$core dy]))}] [um2 $slice $used] [um2 $slice [expr {double([$core dx]) * [$core dy]}]]]

    # Channels between the slices and from each slice's outer edges to the die, the outer edges
    # being those that face away from its neighbour in the column and from the spine
    set die [$top getDieArea]
    foreach inst $slices {
        set box [$inst getBBox]
        set name [$inst getName]
        set column {}
        set row {}
        foreach other $slices {
            if {$other eq $inst} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]} {
                lappend column $other_box
            } elseif {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
                lappend row $other_box
            }
        }
        if {[llength $column] != 1 || [llength $row] != 1} {
            error "$name has [llength $column] slices above or below it and [llength $row] beside it, not one each"
        }
        if {[[lindex $column 0] yMin] > [$box yMin]} {
            set vertical [list south [expr {[$box yMin] - [$die yMin]}]]
        } else {
            set vertical [list north [expr {[$die yMax] - [$box yMax]}]]
        }
        if {[[lindex $row 0] xMin] > [$box xMin]} {
            set horizontal [list west [expr {[$box xMin] - [$die xMin]}]]
        } else {
            set horizontal [list east [expr {[$die xMax] - [$box xMax]}]]
        }
        foreach {side gap} [concat $horizontal $vertical] {
            set width [um $top $gap]
            flat_judge channel_width [expr {$width >= 0 && $width <= $channel_limit}] [format \
                "%s to the %s die edge %.2f um, limit %.1f um" $name $side $width $channel_limit]
        }
    }
    foreach inst $slices {
        foreach other $slices {
            if {[string compare [$inst getName] [$other getName]] >= 0} {
                continue
            }
            set a [$inst getBBox]
            set b [$other getBBox]
            set x_gap [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
            set y_gap [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
            set pair "[$inst getName] and [$other getName]"
            if {$x_gap < 0 && $y_gap < 0} {
                flat_judge channel_width 0 "$pair overlap"
            } elseif {$x_gap < 0} {
                set width [um $top $y_gap]
                flat_judge channel_width [expr {$width <= $channel_limit}] [format \
                    "channel between %s %.2f um, limit %.1f um" $pair $width $channel_limit]
            } elseif {$y_gap < 0} {
                # Side by side, the top's spine lies between them and holds its own logic
                flat_figure [format "spine between %s %.2f um" $pair [um $top $x_gap]]
            }
        }
    }

    # Die aspect
    set width [um $top [$die dx]]
    set height [um $top [$die dy]]
    set aspect [expr {max($width, $height) / min($width, $height)}]
    lassign $aspect_band low high
    flat_judge aspect [expr {$aspect >= $low && $aspect <= $high}] [format \
        "die %.3f x %.3f um, aspect %.2f:1, band %.1f to %.1f" $width $height $aspect $low $high]

    # SLVT share over the whole chip, the top's own cells and every slice copy
    set copies [llength $slices]
    set logic [expr {[dict get $top_cells logic] + $copies * [dict get $slice_cells logic]}]
    set slvt [expr {[dict get $top_cells slvt] + $copies * [dict get $slice_cells slvt]}]
    foreach {level summary} [list dvu $top_cells dvu_slice $slice_cells] {
        flat_figure [format "%s SLVT %d of %d logic cells, %.1f%%" $level [dict get $summary slvt] \
            [dict get $summary logic] [expr {100.0 * [dict get $summary slvt] / [dict get $summary logic]}]]
    }
    set share [expr {100.0 * $slvt / $logic}]
    flat_judge slvt_share [expr {$share <= $slvt_limit}] [format \
        "whole chip SLVT %d of %d logic cells, %.1f%%, limit %.0f%%" $slvt $logic $share $slvt_limit]

    # BIST run length as the bench prints it
    set log [flat_setting FLAT_BIST_LOG]
    flat_require [list $log]
    set in [open $log]
    set text [read $in]
    close $in
    set runs [regexp -all -inline -line {^bist: done after about (\d+) cycles$} $text]
    if {[llength $runs] != 2} {
        error "$log has [expr {[llength $runs] / 2}] lines 'bist: done after about N cycles', not one"
    }
    # The run counts only when its last own line, before the simulator's closing report, is BENCH PASS
    set own [lsearch -all -inline -not -regexp [split [string trim $text] \n] {^- |^\s*$}]
    if {[lindex $own end] ne "BENCH PASS"} {
        error "$log does not end its run with BENCH PASS"
    }
    set cycles [lindex $runs 1]
    flat_judge bist_cycles [expr {$cycles <= $bist_limit}] [format \
        "BIST of all macros %d cycles, limit %d (%s)" $cycles $bist_limit $log]
}
