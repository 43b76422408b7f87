# One mode's constraints as the timer holds them on the routed level, with nothing left to source

source [file join [file dirname [info script]] common.tcl]

set mode $::env(HANDOFF_MODE)
set database $::env(HANDOFF_DB)
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set corners {SS TT FF}
set spefs [lmap corner $corners { string cat $::env(HANDOFF_SPEF_PREFIX) _ $corner .spef }]
handoff_require $database $source_sdc {*}$spefs

define_corners {*}$corners
foreach corner $corners {
    handoff_read_libraries $corner $corner
}
read_db $database
foreach corner $corners spef $spefs {
    read_spef -corner $corner $spef
}

# The port budgets take their reference register from the built tree, with all three
# corners loaded, so the one register chosen is the nearest to the mean at every corner.
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "handoff: $level $mode constraints written"
