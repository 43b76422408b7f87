# Abstract views of the routed slice: LEF, and one corner's Liberty a session

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/platform.tcl

set corner $::env(CORNER)
dvu_read_libraries $corner
read_db $::env(RESULTS_DIR)/final.odb

# The SDC is read without its port drivers, since the driving cell on clk would be counted
# into every arc of the model (25 ps) and hide hold at the top.
set ::dvu_no_port_drivers 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
dvu_set_layers
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing

file mkdir $::env(RESULTS_DIR)/routed
report_clock_latency > $::env(RESULTS_DIR)/routed/latency_$corner.rpt
write_timing_model -library_name dvu_slice_$corner -cell_name dvu_slice $::env(RESULTS_DIR)/routed/dvu_slice_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/routed/dvu_slice.lef
}
