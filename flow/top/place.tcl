# dvu placement

source flow/top/views.tcl
read_top_libraries SS
read_db $::env(RESULTS_DIR)/scan.odb
read_sdc $::env(SDC_FILE)
set_top_layers
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set density $::env(PLACE_DENSITY)

# A first spread by wire length places the flops for the stitch
global_placement -density $density -skip_io

source flow/common/scan_stitch.tcl
dvu_scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT) $::env(SCAN_NO_CHAIN_END) \
    $::env(SCAN_LEAF_SIZE) $::env(SCAN_BUFFERS) $::env(SCAN_CLOCK_CHAINS)

# The shared stitch puts the enable root by the east edge, where the slice has its ports.
# The top's scan_en pin is on the south edge, so the root moves next to it.
set enable_root [$block findInst scan_en_root]
set enable_pin [[$block findBTerm scan_en] getBBox]
$enable_root setLocation [$enable_pin xMin] [expr {[$enable_pin yMax] + 2 * [[$enable_root getMaster] getHeight]}]

# Timing-driven placement from the first spread, then repair
global_placement -timing_driven -incremental -density $density
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
global_connect
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/placed.v
