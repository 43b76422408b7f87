# dvu clock tree, then setup repair at SS and hold repair at FF

source flow/top/views.tcl
source flow/top/clock.tcl
read_top_stage $::env(RESULTS_DIR)/placed.odb 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# Table clock gate
# The ICGx1 cannot drive both SRAMs' clock pins (894 ps of slew in the first tree), and the
# builder then delayed the whole spine tree to meet that branch. Each SRAM clock pin gets a
# buffer of its own beside it, and the builder balances the gate's short branch itself.
# One buffer midway to both pins left 60.4 ps of slew at TT on the tenant table.
foreach iterm [[$block findNet clk_spine] getITerms] {
    set gate [$iterm getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set index 0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load getInst] eq $gate} {
            continue
        }
        set box [$load getBBox]
        set x [expr {double([$box xMin]) / $dbu - $::env(CTS_GATE_BUFFER_OFFSET)}]
        set y [expr {double([$box yMin]) / $dbu}]
        set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        insert_buffer -buffer_cell $::env(CTS_GATE_BUFFER) -load_pins $pin -location [list $x $y] \
            -buffer_name [$gate getName]_clock_buffer_$index -net_name [$gate getName]_clock_$index
        puts [format "cts: buffer for %s at (%.1f, %.1f)" [get_full_name $pin] $x $y]
        incr index
    }
}

# Trees below the spine buffer and on pclk
# The trunk and taps are built by hand and stay as they are.
clock_tree_synthesis -clk_nets {clk_spine pclk} -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
top_report_clocks $reports/cts_1_tree

# Balance to the slices
top_pad_spine $::env(CTS_PAD_BUFFER)
foreach inst [$block getInsts] {
    if {[string match clk_spine_delay_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
global_connect

# Table SRAMs
top_hang_gate $::env(CTS_GATE_REACH) $::env(CTS_GATE_TRIALS)

# Port budgets count from the mean arrival, which the delay has moved
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
top_report_clocks $reports/cts_2_balanced
top_report_corners $reports/cts_2_balanced

# Port buffers
# An input that meets anything but a buffer or a register without scan gets a buffer at the pin, and
# so does an output driven by anything but a buffer or a register. The outputs fed straight
# from a slice pin (scan_out) were flagged by sign-off in T8. The clocks and test_mode, which
# is static, are left alone.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk test_mode}} {
        continue
    }
    set bare 0
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || (![string match BUF* [$master getName]] && ![$master isSequential])} {
                set bare 1
            }
            # Every data pin of a scan flop leads into its own multiplexer, which sign-off counts
            # as logic: SI (scan_in[5] once the pclk chain began at a top flop) and D as well
            # (rst_n into the APB side's reset synchronizer in T12). A slice pin counts as logic
            # too, since sign-off reads through it to the slice's first scan flop (scan_in[35]
            # in the probe before S9).
            if {[$master isSequential] && [string match SDF* [$master getName]]} {
                set bare 1
            }
        }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            # The slice's timing model counts as sequential, but its pins are no register
            set master [[$driver getInst] getMaster]
            if {[$master isBlock] || (![string match BUF* [$master getName]] && ![$master isSequential])} {
                set bare 1
            }
        }
    }
    if {$bare} {
        # Bus brackets in a cell name break the match of parasitics to the layout
        set plain_name [string map {[ _ ] _} [$bterm getName]]
        set box [$bterm getBBox]
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu + 1.0}]] \
            -buffer_name ${plain_name}_buffer -net_name ${plain_name}_buffered

        # Timing repair removes buffers it finds idle, and took snoop_valid's in T9, so the
        # cell on the port's own net is kept
        foreach iterm [[$bterm getNet] getITerms] {
            [$iterm getInst] setDoNotTouch 1
        }
        puts "cts: buffer on [string tolower [$bterm getIoType]] [$bterm getName]"
    } else {
        # A buffer that placement's repair left on a port net is kept as well. In T11 repair took
        # the one on rst_n, which left the core reset's bypass gate on the port.
        foreach iterm [$net getITerms] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
}

# Repair
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

# scan_en is freed for slew and hold repair, so that the scan enable nets are buffered and
# the shift paths padded too. The functional constraints hold it at 0, and the scan modes
# run at 10 ns.
unset_case_analysis [get_ports scan_en]
top_reset_hold_budgets
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_design_area
report_tns
report_wns
top_report_corners $reports/cts_3_repaired
top_report_clocks $reports/cts_3_repaired

write_db $::env(RESULTS_DIR)/cts.odb
