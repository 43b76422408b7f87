# Kit views, shared by both levels

proc dvu_read_lefs {} {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}

# One corner at a time: SS, TT or FF. In a session of several corners the
# libraries go to the named one, after define_corners.
proc dvu_read_libraries {corner {scene ""}} {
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
}

# SS for setup and FF for hold, in one session
proc dvu_load_corners {odb} {
    define_corners SS FF
    dvu_read_libraries SS SS
    dvu_read_libraries FF FF
    read_db $odb
    read_sdc $::env(SDC_FILE)
    dvu_set_layers
    set_dont_use $::env(DONT_USE_CELLS)
}

# Parasitic estimates and routing layers; clock wires are estimated on M5
proc dvu_set_layers {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# A saved stage with its timing views
proc dvu_load_stage {odb corner} {
    dvu_read_libraries $corner
    read_db $odb
    read_sdc $::env(SDC_FILE)
    dvu_set_layers
    set_dont_use $::env(DONT_USE_CELLS)
}
