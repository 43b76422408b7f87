# dvu floorplan

source flow/top/views.tcl
read_top_lefs
read_top_libraries SS
read_verilog $::env(NETLIST)
link_design dvu

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_one_instance {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: expected one instance of $master_name, found [llength $found]"
    }
    return [lindex $found 0]
}

# Die from the slice outline
set slice_master [$db findMaster dvu_slice]
if {$slice_master eq "NULL"} {
    error "floorplan: no dvu_slice abstract was read"
}
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

set site_width 0.054
set row_height 0.270
set channel [expr {floor($::env(CHANNEL_HEIGHT) / $row_height) * $row_height}]
set die_height [expr {2 * $slice_height + $channel}]

# Spine width from the top's own cells at the planned utilization. The cell area counts
# the scan twins that replace the flops and the growth expected from repair at placement.
source flow/common/scan_swap.tcl
set cell_area 0.0
set macro_keepout 0.0
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$master eq $slice_master} {
        continue
    } elseif {[$master isBlock]} {
        set macro_keepout [expr {$macro_keepout + ([microns [$master getWidth]] + 2 * $halo_x) *
            ([microns [$master getHeight]] + 2 * $halo_y)}]
        continue
    }
    set twin_name [dvu_scan_twin [$master getName]]
    if {$twin_name ne ""} {
        set twin [$db findMaster $twin_name]
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set placed_area [expr {$cell_area * (1 + $::env(PLACE_GROWTH) / 100.0)}]
set rows_needed [expr {$placed_area / ($::env(TOP_UTILIZATION) / 100.0)}]
set mouth_rows [expr {2 * $::env(MOUTH_LENGTH) * ($channel - 2 * $halo_y)}]
set spine [expr {($rows_needed + $macro_keepout - $mouth_rows) / $die_height + 2 * $halo_x}]
set spine [expr {ceil($spine / $site_width) * $site_width}]
puts [format "floorplan: %.0f um2 of cells with scan, %.0f um2 placed, %.0f um2 of rows at %s%%" \
    $cell_area $placed_area $rows_needed $::env(TOP_UTILIZATION)]
puts [format "floorplan: spine sized from the cells %.3f um" $spine]

# The frozen spine wins, as long as the cells still fit it near the planned utilization
if {[info exists ::env(TOP_SPINE)] && $::env(TOP_SPINE) ne ""} {
    set rows_available [expr {($::env(TOP_SPINE) - 2 * $halo_x) * $die_height - $macro_keepout + $mouth_rows}]
    set frozen_utilization [expr {100.0 * $placed_area / $rows_available}]
    puts [format "floorplan: frozen spine %.3f um, %.1f%% of its rows after placement growth" $::env(TOP_SPINE) $frozen_utilization]
    if {$frozen_utilization > $::env(TOP_UTILIZATION) + 3.0} {
        error [format "floorplan: the frozen spine needs %.1f%% utilization, more than 3 points over the plan" $frozen_utilization]
    }
    set spine $::env(TOP_SPINE)
}
set die_width [expr {2 * $slice_width + $spine}]
puts [format "floorplan: slice %.3f x %.3f, spine %.3f, channel %.3f, die %.3f x %.3f (%.2f:1)" \
    $slice_width $slice_height $spine $channel $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Slices
set east_x [expr {$slice_width + $spine}]
set north_y [expr {$slice_height + $channel}]
place_macro -macro_name u_slice0 -location [list 0 0] -orientation R0
place_macro -macro_name u_slice1 -location [list 0 $north_y] -orientation MX
place_macro -macro_name u_slice2 -location [list $east_x 0] -orientation MY
place_macro -macro_name u_slice3 -location [list $east_x $north_y] -orientation R180

set slices {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    lappend slices $inst
    set box [$inst getBBox]
    puts [format "floorplan: %s %s at %.3f %.3f" $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

# Spine and channels as the slices were placed
set spine_west [microns [[[$block findInst u_slice0] getBBox] xMax]]
set spine_east [microns [[[$block findInst u_slice2] getBBox] xMin]]
set channel_south [microns [[[$block findInst u_slice0] getBBox] yMax]]
set channel_north [microns [[[$block findInst u_slice1] getBBox] yMin]]

# Table macros in the middle of the spine's north end. The slices' ports cover nearly the
# whole of their spine edges, so a macro against either edge would block them.
set tenant_table [find_one_instance fakeram_256x64]
set group_table [find_one_instance fakeram7_256x32]
set spine_middle [expr {($spine_west + $spine_east) / 2}]
set tenant_width [microns [[$tenant_table getMaster] getWidth]]
set tenant_height [microns [[$tenant_table getMaster] getHeight]]
set group_width [microns [[$group_table getMaster] getWidth]]
set group_height [microns [[$group_table getMaster] getHeight]]
set tenant_y [expr {$die_height - $tenant_height}]
set group_y [expr {$tenant_y - 2 * $halo_y - $group_height}]

place_macro -macro_name [$tenant_table getName] -orientation R0 \
    -location [list [expr {$spine_middle - $tenant_width / 2}] $tenant_y]
place_macro -macro_name [$group_table getName] -orientation R0 \
    -location [list [expr {$spine_middle - $group_width / 2}] $group_y]
foreach macro [list $tenant_table $group_table] {
    $macro setPlacementStatus FIRM
}

# Keep-outs: rows are cut around every block, and no cell goes over a slice
foreach inst $slices {
    set box [$inst getBBox]
    create_blockage -region [list [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
}

# The channels carry buses and the trunk. Only the port registers at their mouths, the
# repeaters and repair buffers belong there. A soft blockage keeps global placement out
# and lets legalization use the rows, which also hold the fixed taps.
set mouth $::env(MOUTH_LENGTH)
create_blockage -soft -region [list $mouth $channel_south $spine_west $channel_north]
create_blockage -soft -region [list $spine_east $channel_south [expr {$die_width - $mouth}] $channel_north]

tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Pins by interface
set clock_y 0
place_pin -pin_name clk -layer $::env(CLOCK_PIN_LAYER) -location [list $::env(CLOCK_PIN_X) $clock_y] \
    -force_to_die_boundary

set west_ports [get_ports {snoop_* refetch_*}]
set east_ports [get_ports {grant_*}]
set south_ports [get_ports {rst_n pclk presetn apb_* test_mode scan_*}]
set_io_pin_constraint -pin_names $west_ports -region left:$channel_south-$channel_north
set_io_pin_constraint -pin_names $east_ports -region right:$channel_south-$channel_north
set_io_pin_constraint -pin_names $south_ports -region bottom:$spine_west-$spine_east
# No south pin under an M5 strap pair (offset 0.3, pitch 5.4, 0.312 um wide), where the
# strap's vias down to the bottom rail shorted the pin's wire in the first routed run
set strap_exclusions {}
for {set x 0.2} {$x < $die_width} {set x [expr {$x + 5.4}]} {
    lappend strap_exclusions -exclude [format "bottom:%.3f-%.3f" $x [expr {$x + 0.512}]]
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
    -min_distance 2 -min_distance_in_tracks {*}$strap_exclusions

source flow/top/pdn.tcl
source flow/top/trunk.tcl

write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
