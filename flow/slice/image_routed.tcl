# Picture of the routed slice for the documents

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/platform.tcl

dvu_read_lefs
read_def $::env(IMAGE_DEF)

# Signal routing on M2 to M6, without supply wires and the cells' own shapes
set options {}
foreach layer {M1 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 760 {*}$options \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_DRAFT)
