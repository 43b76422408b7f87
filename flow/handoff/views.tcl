# The top as a block: LEF, and one corner's Liberty a session

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set database $::env(HANDOFF_DB)
set views_sdc $::env(HANDOFF_VIEWS_SDC)
set spef $::env(HANDOFF_SPEF)
handoff_require $database $views_sdc $spef

handoff_read_libraries $corner
read_db $database

# The SDC has no driving cells, since the one on clk would be counted into every arc
# of the model and hide hold at the NIC top, as for the slice's views.
read_sdc $views_sdc
read_spef $spef

report_clock_latency > $::env(HANDOFF_REPORT)
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_LIB)
if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
puts "handoff: $level $corner views written"
