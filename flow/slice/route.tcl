# Global routing, repair on the routes, detailed routing, repair on extracted wires

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/platform.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/clock.tcl
source $flow_dir/route_checks.tcl

dvu_load_corners $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Global route
# Overflow stops the stage here, before detailed routing is spent on it.
global_route -congestion_report_file $::env(REPORTS_DIR)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
dvu_report_timing $::env(REPORTS_DIR)/5_1_groute
dvu_report_corners $::env(REPORTS_DIR)/5_1_groute

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_SLACK_MARGIN)
unset_case_analysis [get_ports scan_en]
# Slew and capacitance on the scan enable nets too, which case analysis hides from the
# repair above: a setup rebuffer once left an INVx1 driving 17 SE pins at 416 ps.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
dvu_report_timing $::env(REPORTS_DIR)/5_2_repaired
dvu_report_corners $::env(REPORTS_DIR)/5_2_repaired
write_db $::env(RESULTS_DIR)/5_1_groute.odb

# Detailed routing only on timing that is nearly met
lassign [dvu_scene_slack SS max] setup_worst setup_total
if {$setup_worst < $::env(ROUTE_SETUP_FLOOR)} {
    error "route: setup at SS is $setup_worst ps after repair on global routes, below $::env(ROUTE_SETUP_FLOOR) ps"
}

# ASAP7's technology LEF has no antenna rules, so the router's antenna cure has nothing to act on
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_route_drc.rpt -verbose 1
puts "route: [dvu_count_markers $::env(REPORTS_DIR)/5_3_route_drc.rpt] violations after detailed routing"

# Repair on extracted wires
extract_parasitics -for_timing
dvu_report_corners $::env(REPORTS_DIR)/5_3_routed
repair_routed_timing -setup_margin 0 -hold_margin 0 -skip_hold
extract_parasitics -for_timing
dvu_report_timing $::env(REPORTS_DIR)/5_4_routed
dvu_report_corners $::env(REPORTS_DIR)/5_4_routed
dvu_report_clocks $::env(REPORTS_DIR)/5_4_clocks

check_antennas -report_file $::env(REPORTS_DIR)/5_4_antennas.rpt
set faults [check_wiring]
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/5_4_route_drc.rpt
set violations [dvu_count_markers $::env(REPORTS_DIR)/5_4_route_drc.rpt]
puts "route: $violations router violations, $faults wiring faults"
report_design_area
dvu_report_cells $::env(REPORTS_DIR)/5_4_cells.txt

write_db $::env(RESULTS_DIR)/5_route.odb
if {$violations != 0 || $faults != 0} {
    error "route: $violations router violations and $faults wiring faults left"
}

# Negative slack after routing fails the stage, setup at SS and hold at FF
lassign [dvu_scene_slack SS max] setup_final setup_final_total
lassign [dvu_scene_slack FF min] hold_final hold_final_total
puts "route: setup at SS $setup_final ps, hold at FF $hold_final ps on extracted wires"
if {$setup_final eq "" || $hold_final eq ""} {
    error "route: no path found to judge setup or hold"
}
if {$setup_final < 0 || $hold_final < 0} {
    error "route: negative slack after routing (setup $setup_final ps, hold $hold_final ps)"
}
