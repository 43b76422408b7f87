# dvu fill, supply connections and the final database, DEF and netlist

source flow/top/views.tcl
source flow/top/clock.tcl
read_top_stage $::env(RESULTS_DIR)/routed.odb 1

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Fill
# Fillers of all three Vt flavours, since each gap takes the implant of its neighbours.
# Decap cells are left out, because no grid analysis has placed them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Final timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef -corner SS $::env(RESULTS_DIR)/final.spef
read_spef -corner FF $::env(RESULTS_DIR)/final.spef
report_design_area
top_report_corners $reports/final
top_report_clocks $reports/final

# Hold with scan_en free, which covers the shift paths
unset_case_analysis [get_ports scan_en]
top_report_corners $reports/final_scan_free
set_case_analysis 0 [get_ports scan_en]

write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells "$::env(TAP_CELL_NAME) $::env(FILL_CELLS)" $::env(RESULTS_DIR)/final.v
