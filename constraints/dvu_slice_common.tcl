# Zealandia-DVU slice constraints shared by the four modes, in ps and fF
# The mode file sets dvu_mode before sourcing this one.

source /opt/signoff/sdc.tcl

# Mode
switch $dvu_mode {
    func -
    bist {
        set clk_period 952.0
        set test_mode_value 0
        set scan_en_value 0
    }
    shift {
        set clk_period 10000.0
        set test_mode_value 1
        set scan_en_value 1
    }
    capture {
        set clk_period 10000.0
        set test_mode_value 1
        set scan_en_value 0
    }
    default {
        error "dvu_slice_common.tcl: unknown mode $dvu_mode"
    }
}

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The watch and pending SRAMs have only a typical view, so their arcs carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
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
# Timing views are written with dvu_no_port_drivers set to 1, because the driving cell on clk
# would otherwise be counted into every arc of the view.
if {![info exists ::dvu_no_port_drivers] || !$::dvu_no_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budget
# Every slice port is registered on both sides, so each crossing is one flop-to-flop path
# shared by the top and the slice. At SS the top needs about 245 ps of it on the way in: a scan
# flop's clock-to-output (94 ps) and one buffer on 40 um of spine wire (72 ps), both derated 5%,
# plus 70 ps of skew (40 ps between the top's sinks and the slices' mean, 30 ps between slice
# pins). On the way out it needs about 190 ps: the buffer and wire, a 43 ps setup time and the
# same skew. We give the outside 30% of the period each way, 286 ps at 952 ps, and the slice
# keeps 636 ps after uncertainty for its own side. Hold is left to each side, so -min is 0.
set budget [expr {0.30 * $clk_period}]
set outside [at_mean_arrival clk]
set inputs [get_ports * -filter "direction == input"]
set inputs [delete_from_list $inputs [get_ports {clk test_mode}]]
set outputs [all_outputs]

set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
