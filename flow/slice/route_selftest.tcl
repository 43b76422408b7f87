# The marker count must see a marker in a router report and refuse one it cannot read or find

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/route_checks.tcl

set report $::env(REPORTS_DIR)/route_selftest_drc.rpt
set out [open $report w]
puts $out "violation type: Short"
puts $out "    srcs: net_a net_b"
puts $out "    bbox = ( 10.0, 20.0 ) - ( 10.1, 20.05) on Layer M3"
close $out
set count [dvu_count_markers $report]
if {$count != 1} {
    puts "selftest: the marker count read $count markers from a report with one"
    exit 1
}
puts "selftest: the marker count found the one marker, as it must"

set out [open $report w]
puts $out "marker Short net_a net_b M3"
close $out
if {[catch {dvu_count_markers $report} message]} {
    puts "selftest: the marker count refused a report it cannot read ($message), as it must"
} else {
    puts "selftest: the marker count passed a report it cannot read"
    exit 1
}

file delete $report
if {[catch {dvu_count_markers $report} message]} {
    puts "selftest: the marker count refused a missing report ($message), as it must"
} else {
    puts "selftest: the marker count passed a missing report"
    exit 1
}
