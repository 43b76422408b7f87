# Scan flops for the top's own flops

read_db $::env(RESULTS_DIR)/floorplan.odb
source flow/common/scan_swap.tcl
dvu_scan_swap

# The new flops need their supply pins joined again
global_connect

write_db $::env(RESULTS_DIR)/scan.odb
