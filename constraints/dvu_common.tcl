# Zealandia-DVU top constraints shared by the four modes, in ps and fF
# The mode file sets dvu_mode before sourcing this one.

source /opt/signoff/sdc.tcl

# Mode
switch $dvu_mode {
    func -
    bist {
        set clk_period 952.0
        set pclk_period 5000.0
        set test_mode_value 0
        set scan_en_value 0
    }
    shift {
        set clk_period 10000.0
        set pclk_period 10000.0
        set test_mode_value 1
        set scan_en_value 1
    }
    capture {
        set clk_period 10000.0
        set pclk_period 10000.0
        set test_mode_value 1
        set scan_en_value 0
    }
    default {
        error "dvu_common.tcl: unknown mode $dvu_mode"
    }
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The two table SRAMs have only a typical view, so their arcs carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Test control
# test_mode is static: 0 in functional and BIST use, 1 in scan shift and capture.
set_case_analysis $test_mode_value [get_ports test_mode]

# A flow may set dvu_scan_free to 1 to leave scan_en free, so that shift paths get hold repair too.
if {![info exists ::dvu_scan_free] || !$::dvu_scan_free} {
    # scan_en holds every scan flop on its functional or its shift input for the whole mode.
    set_case_analysis $scan_en_value [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
proc dvu_port_budget {clock_words pattern budget} {
    set inputs [get_ports $pattern -filter "direction == input"]
    set outputs [get_ports $pattern -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$clock_words -max $budget $inputs
        set_input_delay {*}$clock_words -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock_words -max $budget $outputs
        set_output_delay {*}$clock_words -min 0 $outputs
    }
}

# clk: coherence agent on the west edge, transmit scheduler on the east edge
set clk_outside [at_mean_arrival clk]
dvu_port_budget $clk_outside {snoop_*} 350
dvu_port_budget $clk_outside {refetch_*} 400
dvu_port_budget $clk_outside {grant_*} 500

# clk: scan ports, a quarter of the period each way for the tester. They carry no function,
# but scan_out stays a timed endpoint in every mode. Chain 5 shifts on pclk and is budgeted there.
set clk_scan_ports {scan_en}
for {set chain 0} {$chain < 46} {incr chain} {
    if {$chain != 5} {
        lappend clk_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
dvu_port_budget $clk_outside $clk_scan_ports [expr {0.25 * $clk_period}]

# pclk: APB3 on the south edge
set pclk_outside [at_mean_arrival pclk]
dvu_port_budget $pclk_outside {apb_*} 2000

# pclk: scan chain 5, which holds the APB slave, with a quarter of the period each way
dvu_port_budget $pclk_outside {scan_in[5] scan_out[5]} [expr {0.25 * $pclk_period}]

# Crossings between clk and pclk
# Every signal that crosses passes a two-stage synchronizer or is held by the request and
# acknowledge handshake until the synchronized level has arrived. One period of the faster
# clock bounds the skew between the bits of a held word.
set crossing_bound $clk_period

# clk to pclk: bound by one clk period, latency left out
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk: bound by one clk period, latency left out
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# No hold check between the clocks. In func and bist they are asynchronous. In shift every flop
# loads its scan input and no chain crosses between them. In capture the tester never pulses both
# clocks in one capture cycle (Zealandia-DVU test description, Shift and capture clocking).
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# pclk to clk: no hold check, for the same reasons
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Reset pins
if {$test_mode_value} {
    # The synchronizers are bypassed in test, so the tester drives both resets on its clocks.
    dvu_port_budget $clk_outside {rst_n} [expr {0.25 * $clk_period}]
    dvu_port_budget $pclk_outside {presetn} [expr {0.25 * $pclk_period}]
} else {
    # Both resets are asynchronous. The zero input delays only give the timer a clock at the pin,
    # since the bounds below replace their checks.
    set_input_delay 0 -clock clk [get_ports rst_n]
    set_input_delay 0 -clock pclk [get_ports presetn]

    # rst_n is asynchronous and reaches only first synchronizer stages: one clk period
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
    # rst_n: asynchronous, so no hold check
    set_false_path -hold -from [get_ports rst_n]
    # presetn is asynchronous and reaches only first synchronizer stages: one clk period
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports presetn]
    # presetn: asynchronous, so no hold check
    set_false_path -hold -from [get_ports presetn]
}
