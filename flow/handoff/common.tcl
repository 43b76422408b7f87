# Libraries of either level, for the hand-off sessions

set handoff_dir [file dirname [file normalize [info script]]]
source $handoff_dir/../common/platform.tcl
source $handoff_dir/../top/views.tcl

set level $::env(HANDOFF_LEVEL)

# The top reads the slice as its Liberty model, from SLICE_VIEWS
proc handoff_read_libraries {corner {scene ""}} {
    if {$::level eq "dvu"} {
        read_top_libraries $corner $scene
    } else {
        dvu_read_libraries $corner $scene
    }
}

proc handoff_require {args} {
    foreach file $args {
        if {![file readable $file]} {
            puts "ERROR   handoff could not run: missing input $file"
            exit 1
        }
    }
}
