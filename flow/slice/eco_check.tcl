# Setup at SS and hold at FF after the clock slew ECO

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/platform.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/clock.tcl

dvu_load_corners $::env(RESULTS_DIR)/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
dvu_report_corners $::env(REPORTS_DIR)/5_5_eco
dvu_report_clocks $::env(REPORTS_DIR)/5_5_clocks

lassign [dvu_scene_slack SS max] setup_worst setup_total
lassign [dvu_scene_slack FF min] hold_worst hold_total
if {$setup_worst eq "" || $hold_worst eq ""} {
    error "eco: no path found to judge setup or hold"
}
puts "eco: setup at SS $setup_worst ps, hold at FF $hold_worst ps"
if {$setup_worst < 0 || $hold_worst < 0} {
    error "eco: negative slack after the ECO (setup $setup_worst ps, hold $hold_worst ps)"
}
