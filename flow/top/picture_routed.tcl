# Picture of the routed top for the documents (openroad, with QT_QPA_PLATFORM=offscreen)

source flow/top/views.tcl
read_top_lefs
read_def $::env(PICTURE_DEF)

# Signal routing on M2 to M7, without supply wires and the cells' own shapes
set options {}
foreach layer {M1 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width 1100 {*}$options \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)
