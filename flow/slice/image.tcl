# Picture of the placed slice for the documents

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/platform.tcl

dvu_read_lefs
read_def $::env(RESULTS_DIR)/placed.def

# Cells are drawn as outlines only from about 4 pixels a micron on. Supply wires and the
# cells' own shapes are left out, and M4 stays for the ports and the macro pins.
set options {}
foreach layer {M1 M2 M3 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 760 {*}$options \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_DRAFT)
