# Fill, supply connections and the final database and DEF

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/platform.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/clock.tcl

dvu_load_corners $::env(RESULTS_DIR)/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Fill
# Fillers of all three Vt flavours, since the placer matches each gap's implant. Decap
# cells are left out, because the grid analysis that would place them has not been run.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -for_timing
dvu_report_timing $::env(REPORTS_DIR)/6_final
dvu_report_corners $::env(REPORTS_DIR)/6_final
dvu_report_clocks $::env(REPORTS_DIR)/6_clocks

# Hold again with scan_en free, which covers the shift paths
unset_case_analysis [get_ports scan_en]
dvu_report_corners $::env(REPORTS_DIR)/6_final_scan_free
set_case_analysis 0 [get_ports scan_en]
report_design_area

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells "TAPCELL_ASAP7_75t_R $::env(FILL_CELLS)" $::env(RESULTS_DIR)/final.v
