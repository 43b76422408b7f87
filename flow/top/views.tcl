# Kit, macro and slice views of the top at one corner

proc read_top_lefs {} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}

# One corner, or in a session of several the named scene after define_corners
proc read_top_libraries {corner {scene ""}} {
    set options {}
    if {$scene ne ""} {
        set options [list -corner $scene]
    }
    set library_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$options $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$options $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$options $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$options $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$options $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The SRAMs have one typical view, used at every corner
    foreach lib $::env(ADDITIONAL_LIBS) {
        read_liberty {*}$options $lib
    }
    read_liberty {*}$options $::env(SLICE_VIEWS)/dvu_slice_${corner}.lib
}

# A saved stage at SS for setup and FF for hold, in one session
proc read_top_stage {odb tree_built} {
    define_corners SS FF
    read_top_libraries SS SS
    read_top_libraries FF FF
    read_db $odb
    set ::clock_tree_built $tree_built
    read_sdc $::env(SDC_FILE)
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_top_layers $::env(CLOCK_TREE_LAYERS)
    if {[info exists ::env(TRUNK_ROUTING_TCL)]} {
        source $::env(TRUNK_ROUTING_TCL)
    }
    if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
        source $::env(REPAIR_SETTINGS_TCL)
    }
    set_dont_use $::env(DONT_USE_CELLS)
}

# Before the tree only the trunk is a clock net. The tree below the spine buffer gets the
# wider range, and the trunk keeps its own layers by the routing hook.
proc set_top_layers {{clock_layers ""}} {
    if {$clock_layers eq ""} {
        set clock_layers $::env(TRUNK_LAYERS)
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    # The platform leaves the power-only M8 and M9 without resistance, which stops any
    # grid analysis, so they take the extraction rules' values
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $clock_layers
}
