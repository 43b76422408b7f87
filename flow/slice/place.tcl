# Timing-driven placement with repair, at the slow corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/platform.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/scan_stitch.tcl

dvu_load_stage $::env(RESULTS_DIR)/3_1_stitch.odb SS

# Global placement from the chain-ordering placement
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
dvu_report_timing $::env(REPORTS_DIR)/3_2_global

# Electrical repair, legalization, then setup repair
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
dvu_report_timing $::env(REPORTS_DIR)/3_3_placed
report_design_area
dvu_report_cells $::env(REPORTS_DIR)/3_3_cells.txt
dvu_report_units $::env(REPORTS_DIR)/3_3_units.txt
dvu_scan_check $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT) $::env(SCAN_NO_CHAIN_END) \
    $::env(REPORTS_DIR)/3_3_scan_chains.txt

write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
# Taps have no logic view, so the netlist leaves them out
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::env(RESULTS_DIR)/placed.v
