# Abstract views of the placed slice for the top: LEF, and one corner's Liberty a session

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/platform.tcl

set corner $::env(CORNER)
dvu_read_libraries $corner
read_db $::env(RESULTS_DIR)/placed.odb

# The timing model would count the driving cell of the clock port into every arc (25 ps),
# which hides hold at the top, so the SDC is read without its port drivers.
set ::dvu_no_port_drivers 1
read_sdc $::env(SDC_FILE)
dvu_set_layers
estimate_parasitics -placement

write_timing_model -library_name dvu_slice_$corner -cell_name dvu_slice $::env(RESULTS_DIR)/dvu_slice_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/dvu_slice.lef
}
