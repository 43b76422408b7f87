# The marker count must see a planted marker and refuse a report it cannot read or find

source flow/top/route_checks.tcl

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set report $reports/route_selftest_drc.rpt

set out [open $report w]
puts $out "violation type: Metal Spacing"
puts $out "    srcs: net:clk_tap_south net:_01234_"
puts $out "    bbox = ( 162.5, 56.1 ) - ( 162.6, 56.2 ) on Layer M6"
close $out
set count [top_count_markers $report]
if {$count != 1} {
    puts "selftest: the marker count read $count markers from a report with one"
    exit 1
}
puts "selftest: the marker count found the one planted marker, as it must"

set out [open $report w]
puts $out "Metal Spacing clk_tap_south _01234_ M6"
close $out
if {[catch {top_count_markers $report} message]} {
    puts "selftest: the marker count refused a report it cannot read ($message), as it must"
} else {
    puts "selftest: the marker count passed a report it cannot read"
    exit 1
}

file delete $report
if {[catch {top_count_markers $report} message]} {
    puts "selftest: the marker count refused a missing report ($message), as it must"
} else {
    puts "selftest: the marker count passed a missing report"
    exit 1
}

# Trunk wires at the default rule
set def $reports/route_selftest.def
set out [open $def w]
puts $out "UNITS DISTANCE MICRONS 1000 ;"
puts $out "NETS 3 ;"
puts $out "    - clk_root ( clk_root Y ) ( clk_tap_south A ) + USE CLOCK + NONDEFAULTRULE clock_trunk"
puts $out "      + ROUTED M6 ( 1000 2000 ) ( 3000 * )"
puts $out "      NEW M6 TAPER ( 3000 2000 ) ( 5000 * ) ;"
puts $out "    - clk_tap_south ( clk_tap_south Y ) ( u_slice0 clk ) + USE CLOCK"
puts $out "      + ROUTED M6 ( 1000 2000 ) ( 3000 * ) ;"
puts $out "    - clk_tap_north ( clk_tap_north Y ) ( u_slice1 clk ) + USE CLOCK + NONDEFAULTRULE clock_trunk"
puts $out "      + ROUTED M7 TAPER ( 2512 16 ) ( * 144 )"
puts $out "      NEW M5 TAPER ( 206220 56172 ) RECT ( -12 11 12 28 )"
puts $out "      NEW M6 ( 1000 2000 ) ( 30000 * ) ;"
puts $out "END NETS"
close $out
set tapers [top_trunk_tapers $def {clk_root clk_tap_south clk_tap_north} {M6 M7} 1.0]
if {[llength $tapers] != 2} {
    puts "selftest: the taper check found [llength $tapers] of two planted faults ($tapers)"
    exit 1
}
puts "selftest: the taper check found both planted faults and passed the short pin taper ($tapers), as it must"
if {![catch {top_trunk_tapers $def {clk_trunk_0} {M6 M7} 1.0} message]} {
    puts "selftest: the taper check passed a DEF without the net"
    exit 1
}
puts "selftest: the taper check refused a DEF without the net ($message), as it must"

# A database before routing has no wires at all
read_db $::env(RESULTS_DIR)/cts.odb
set unrouted [top_unrouted_nets]
if {[llength $unrouted] == 0} {
    puts "selftest: the unrouted count passed a database with no wires"
    exit 1
}
puts "selftest: the unrouted count found [llength $unrouted] nets without wires before routing, as it must"
