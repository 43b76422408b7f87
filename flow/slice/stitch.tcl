# First global placement, then the scan chains stitched by location

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/platform.tcl
source $flow_dir/../common/scan_stitch.tcl

dvu_load_stage $::env(RESULTS_DIR)/2_floorplan.odb SS

# Wire length only: this placement exists to order the chains
global_placement -density $::env(PLACE_DENSITY)

dvu_scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT) $::env(SCAN_NO_CHAIN_END) \
    $::env(SCAN_LEAF_SIZE) $::env(SCAN_BUFFERS) $::env(SCAN_CLOCK_CHAINS)

# The new buffers join the supply rails by the floorplan's global connection rules
global_connect

dvu_scan_check $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT) $::env(SCAN_NO_CHAIN_END) \
    $::env(REPORTS_DIR)/3_1_scan_chains.txt

write_db $::env(RESULTS_DIR)/3_1_stitch.odb
