# Watch macro on the west edge, the four banks in a column beside it, pins facing east

proc dvu_snap {value step} {
    return [expr {$step * ceil($value / $step - 1e-9)}]
}

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_middle [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]

set watch [$block findInst [get_full_name [lindex [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] 0]]]
set banks {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] {
    lappend banks [get_full_name $cell]
}
set banks [lsort -dictionary $banks]
if {$watch eq "NULL" || [llength $banks] != 4} {
    error "macros: expected one watch macro and four banks, found [llength $banks] banks"
}

# Macro origins sit on 2.16 um in y so that their M4 pins meet M4 tracks and rows
set watch_width [expr {double([[$watch getMaster] getWidth]) / $dbu}]
set watch_height [expr {double([[$watch getMaster] getHeight]) / $dbu}]
set watch_x $core_left
set watch_y [dvu_snap [expr {$core_middle - $watch_height / 2}] 2.16]
place_macro -macro_name [$watch getName] -location [list $watch_x $watch_y] -orientation MY -exact

# The watch's 267 pins leave through a routing channel and cross the banks on M5 and M6
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set bank_gap 2.16
set bank_x [dvu_snap [expr {$watch_x + $watch_width + $::env(MACRO_CHANNEL)}] 0.432]
set column_height [expr {4 * $bank_height + 3 * $bank_gap}]
set bank_y [dvu_snap [expr {$core_middle - $column_height / 2}] 2.16]
foreach bank $banks {
    place_macro -macro_name $bank -location [list $bank_x $bank_y] -orientation MY -exact
    set bank_y [expr {$bank_y + $bank_height + $bank_gap}]
}

# Nothing is placed in the channel, which the routes to the watch pins need.
# Its rows are removed as well as blocked, so that no tap or end cap lands there.
set channel_bottom [expr {min($watch_y, $bank_y - $column_height - $bank_gap)}]
set channel_top [expr {max($watch_y + $watch_height, $bank_y - $bank_gap)}]
set channel [list [expr {round(($watch_x + $watch_width) * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
    [expr {round($bank_x * $dbu)}] [expr {round($channel_top * $dbu)}]]
odb::dbBlockage_create $block {*}$channel

lassign $channel channel_x1 channel_y1 channel_x2 channel_y2
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $channel_y1 || [$box yMin] >= $channel_y2 || [$box xMax] <= $channel_x1 || [$box xMin] >= $channel_x2} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x1 [$box xMin]
    set row_x2 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($channel_x1 - $row_x1) / $site_width}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$row_x1 + $site_width * (($channel_x2 - $row_x1 + $site_width - 1) / $site_width)}]
    set east_sites [expr {($row_x2 - $east_x) / $site_width}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
}

foreach inst [concat [list $watch] [lmap bank $banks {$block findInst $bank}]] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
