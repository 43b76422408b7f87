# Clock tree, then setup repair at SS and hold repair at FF

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/platform.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/../common/scan_stitch.tcl
source $flow_dir/clock.tcl

dvu_load_corners $::env(RESULTS_DIR)/placed.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the net
# The tree builder would put the five macros on a tree of their own and clock them well
# before the flops, so they are hung on the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# Tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)

# SRAM clock pins onto the nearest ungated leaf
foreach entry $macro_clock_pins {
    lassign $entry iterm net
    set leaf [dvu_nearest_leaf $iterm $net]
    $iterm connect $leaf
    puts "cts: [[$iterm getInst] getName]/clk on leaf net [$leaf getName]"
}

estimate_parasitics -placement
dvu_report_clocks $::env(REPORTS_DIR)/4_1_tree

# Fixed insertion
# The latest sink at SS is brought up to CTS_INSERTION, so that the top can be balanced
# against a known latency before the slice is final. Delay goes in at the root, where it
# moves every sink alike, and the target leaves room for what routing adds.
dvu_pad_insertion $::env(CTS_INSERTION) $::env(CTS_PAD_BUFFER)
estimate_parasitics -placement
dvu_report_clocks $::env(REPORTS_DIR)/4_2_insertion

# Port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
dvu_report_timing $::env(REPORTS_DIR)/4_3_tree

# Input buffers
# Four valid inputs reached logic gates straight from their pins. An input that meets a
# gate other than a buffer or a register gets a buffer at the pin. test_mode is static.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" ||
            [$bterm getName] in {clk test_mode}} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![$master isSequential]} {
            set bare 1
        }
    }
    if {$bare} {
        # Bus brackets in a cell name break the match of parasitics to the layout
        set plain_name [string map {[ _ ] _} [$bterm getName]]
        set box [$bterm getBBox]
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
            -location [list [expr {double([$box xMin]) / $dbu - 1.0}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name ${plain_name}_buffer -net_name ${plain_name}_buffered
        puts "cts: buffer on input [$bterm getName]"
    }
}

# Repair
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

# scan_en is freed for slew and hold repair, so that the shift paths are padded too. Its
# setup paths at this period are never timed by the modes, which hold it at 0 in func.
unset_case_analysis [get_ports scan_en]
# Slew and capacitance on the scan enable nets too, which case analysis hides from the
# repair above: a setup rebuffer once left an INVx1 driving 17 SE pins at 416 ps.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
dvu_report_timing $::env(REPORTS_DIR)/4_4_cts
dvu_report_corners $::env(REPORTS_DIR)/4_4_cts
dvu_report_clocks $::env(REPORTS_DIR)/4_4_clocks
report_design_area
dvu_report_cells $::env(REPORTS_DIR)/4_4_cells.txt
dvu_scan_check $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT) $::env(SCAN_NO_CHAIN_END) \
    $::env(REPORTS_DIR)/4_4_scan_chains.txt

write_db $::env(RESULTS_DIR)/4_cts.odb
