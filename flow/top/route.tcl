# dvu global and detailed routing, with repair on the global routes

source flow/top/views.tcl
source flow/top/clock.tcl
source flow/top/route_checks.tcl
read_top_stage $::env(RESULTS_DIR)/cts.odb 1

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Global route
# Without -allow_congestion the router stops the stage on overflow, so detailed routing
# never starts on a congested route.
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
top_report_corners $reports/route_1_global

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_SLACK_MARGIN)
unset_case_analysis [get_ports scan_en]
top_reset_hold_budgets
repair_timing -hold -hold_margin $::env(GRT_HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
top_report_corners $reports/route_2_repaired
top_report_clocks $reports/route_2_repaired

# Detailed routing only on timing that is nearly met
lassign [top_scene_slack SS max] setup_worst setup_total
if {$setup_worst < $::env(ROUTE_SETUP_FLOOR)} {
    error "route: setup at SS is $setup_worst ps on the global routes, below $::env(ROUTE_SETUP_FLOOR) ps"
}

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set violations [top_count_markers $reports/route_drc.rpt]
puts "route: $violations router violations after detailed routing"

# Timing on extracted wires, one file read for each scene
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/routed.spef
read_spef -corner SS $::env(RESULTS_DIR)/routed.spef
read_spef -corner FF $::env(RESULTS_DIR)/routed.spef
report_design_area
report_tns
report_wns
top_report_corners $reports/route_3_routed
top_report_clocks $reports/route_3_routed

write_db $::env(RESULTS_DIR)/routed.odb
write_def $::env(RESULTS_DIR)/routed.def

# Router checks
set unrouted [top_unrouted_nets]
set lost [concat [top_trunk_rule_losses] [top_trunk_tapers $::env(RESULTS_DIR)/routed.def [top_trunk_nets] {M6 M7} $::env(TRUNK_TAPER_ALLOWANCE)]]
puts "route: $violations router violations, [llength $unrouted] unrouted nets, [llength $lost] trunk nets without their rule"
foreach fault $lost {
    puts "route: $fault"
}
if {$violations != 0 || [llength $unrouted] != 0 || [llength $lost] != 0} {
    error "route: $violations violations; unrouted: [lrange $unrouted 0 9]; trunk rule lost on: $lost"
}
