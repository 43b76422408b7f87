# Synthesis of one level with gatesyn: gatesyn tools/synth_level.tcl TOP RTL_DIR SDC OUT_DIR
lassign $argv top rtl_dir sdc out_dir
file mkdir $out_dir
set_thread_count 4

# Libraries at SS, RVT first since the first library sets the units, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# Cells the flow can't take
# The platform's own bars come first. Flops without a scan twin, latches and the scan flops
# themselves stay out, because the flow swaps every flop for its SDFH twin after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# Clock gate wrapper
# The RTL wrapper is a latch and an AND, which synthesis would map as two cells. We read this
# text of the module instead, so that the netlist holds the library's integrated gate.
set clock_gate_text $out_dir/dvu_clock_gate.v
set channel [open $clock_gate_text w]
puts $channel "// dvu_clock_gate as one ICG cell, written by tools/synth_level.tcl for synthesis only"
puts $channel "module dvu_clock_gate (input clk, input enable, input test_enable, output gated_clk);"
puts $channel "    ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));"
puts $channel "endmodule"
close $channel

# Reset synchronizer bypass
# Left to gatesyn, the test-mode choice becomes an OA222 with a consensus term (pin OR stage3),
# which leaves the pin a live arc to every reset flop under test_mode = 0. The crossing check
# then reads the raw reset as reaching thousands of flops. The bypass is placed as an AO22 and
# an inverter instead, so that case analysis on test_mode cuts the pin's arc.
set reset_sync_text $out_dir/dvu_reset_sync.v
set channel [open $reset_sync_text w]
puts $channel "// dvu_reset_sync with its bypass as library cells, written by tools/synth_level.tcl for synthesis only"
puts $channel "module dvu_reset_sync (input clk, input pin_n, input test_mode, output settled_n, output reset_n);"
puts $channel "    reg stage1_n;"
puts $channel "    reg stage2_n;"
puts $channel "    reg stage3_n;"
puts $channel "    wire test_mode_n;"
puts $channel "    always @(posedge clk) begin"
puts $channel "        stage1_n <= pin_n;"
puts $channel "        stage2_n <= stage1_n;"
puts $channel "        stage3_n <= stage2_n;"
puts $channel "    end"
puts $channel "    assign settled_n = stage2_n;"
puts $channel "    INVx1_ASAP7_75t_R u_bypass_select (.A(test_mode), .Y(test_mode_n));"
puts $channel "    AO22x1_ASAP7_75t_R u_bypass (.A1(test_mode), .A2(pin_n), .B1(test_mode_n), .B2(stage3_n), .Y(reset_n));"
puts $channel "endmodule"
close $channel

# Sources
set sources [glob -nocomplain $rtl_dir/common/*.v]
set sources [lsearch -all -inline -not $sources */dvu_clock_gate.v]
set sources [lsearch -all -inline -not $sources */dvu_reset_sync.v]
lappend sources $clock_gate_text $reset_sync_text
if {$top eq "dvu"} {
    lappend sources {*}[glob $rtl_dir/top/*.v] $rtl_dir/slice/dvu_slice.v
    read_rtl -top dvu -include $rtl_dir -blackbox dvu_slice {*}[lsort $sources]
} else {
    lappend sources {*}[glob $rtl_dir/slice/*.v]
    read_rtl -top $top -include $rtl_dir {*}[lsort $sources]
}

# Reset synchronizers
# Their test-mode bypass must stay a gate of its own. Merged into the logic behind it, it keeps
# a live arc from the reset pin to every flop under test_mode = 0, which the timer then bounds
# as an asynchronous input path.
if {$top eq "dvu"} {
    set_keep_hierarchy dvu_reset_sync
}

# Registers as written, for the rtl check of sign-off and for eqcheck
if {$top eq "dvu"} {
    set_reset_inputs {rst_n presetn}
} else {
    set_reset_inputs {reset_n}
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# Results
write_netlist -flat -paths $out_dir/$top.v
write_register_record $out_dir/registers.txt
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 50 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 20 -digits 1 > $out_dir/paths.txt
report_wns -digits 1 > $out_dir/wns.txt
report_tns -digits 1 > $out_dir/tns.txt
