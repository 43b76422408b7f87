# dvu_slice floorplan: outline, macros, scan flops, taps, pins and power grid

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/platform.tcl
source $flow_dir/../common/scan_swap.tcl
source $flow_dir/../common/scan_stitch.tcl

dvu_read_lefs
dvu_read_libraries SS
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline from the netlist
# Flops are counted at the area of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [dvu_scan_twin [$master getName]]
    if {$twin_name ne ""} {
        set master [$db findMaster $twin_name]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps: two end caps and one tap per TAPCELL_DISTANCE in every row
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_estimate [expr {($cell_area + $macro_area) / $utilization}]
set rows_estimate [expr {sqrt($core_estimate / 1.5) / 0.27}]
set taps_estimate [expr {$rows_estimate * (2 + sqrt($core_estimate * 1.5) / $::env(TAPCELL_DISTANCE))}]
set core_target [expr {($cell_area + $macro_area + $taps_estimate * $tap_area) / $utilization}]

# Height from the die's aspect: two slices of W = A / H beside the spine and two of H about
# the channel give 3H^2 + (1.5 channel - spine) H - 2A = 0 for a 1.5:1 die. The height moves
# in steps of 8.64 um (rows, M4 and M6 tracks) and the width in 1.728 um (site, M3, M5 and M7),
# so that mirrored copies at the top land on the same tracks.
set margin_x 0.864
set margin_y 1.08
set linear [expr {1.5 * $::env(TOP_CHANNEL_WIDTH) - $::env(TOP_SPINE_WIDTH)}]
set root [expr {(-$linear + sqrt($linear * $linear + 24.0 * $core_target)) / 6.0}]
set die_height [expr {8.64 * round($root / 8.64)}]
set core_height [expr {$die_height - 2 * $margin_y}]
set die_width [expr {1.728 * ceil(($core_target / $core_height + 2 * $margin_x) / 1.728)}]
set core_width [expr {$die_width - 2 * $margin_x}]
puts [format "outline: cells %.1f um2 (scan flops), macros %.1f um2, taps about %.1f um2" \
    $cell_area $macro_area [expr {$taps_estimate * $tap_area}]]
puts [format "outline: sized from the cells, die %.3f x %.3f um" $die_width $die_height]

# The frozen outline wins, as long as the cells still fit it within the floorplan check's band
# around the planned utilization (4 points; scripts/check_floorplan.tcl holds the placed design
# to 60 to 68%). The die may not grow: its area is a goal of the specification.
if {[info exists ::env(SLICE_DIE)] && $::env(SLICE_DIE) ne ""} {
    lassign $::env(SLICE_DIE) die_width die_height
    set core_height [expr {$die_height - 2 * $margin_y}]
    set core_width [expr {$die_width - 2 * $margin_x}]
    set frozen_utilization [expr {100.0 * ($cell_area + $macro_area + $taps_estimate * $tap_area) / ($core_width * $core_height)}]
    if {$frozen_utilization > $::env(CORE_UTILIZATION) + 4.0} {
        error [format "outline: the frozen die needs %.1f%% utilization, more than 4 points over the plan" $frozen_utilization]
    }
}
puts [format "outline: core %.1f um2 needed at %d%%, height root %.2f um, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $core_target $::env(CORE_UTILIZATION) $root $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area + $taps_estimate * $tap_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
dvu_set_layers

source $flow_dir/macros.tcl

# Scan flops
dvu_scan_swap

# Taps
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

source $flow_dir/pins.tcl
source $flow_dir/port_registers.tcl
source $flow_dir/pdn.tcl

report_design_area
write_db $::env(RESULTS_DIR)/2_floorplan.odb
