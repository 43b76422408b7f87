# dvu placement

source flow/top/views.tcl
read_top_libraries SS
read_db $::env(RESULTS_DIR)/scan.odb
read_sdc $::env(SDC_FILE)
set_top_layers
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set density $::env(PLACE_DENSITY)

# A first spread by wire length places the flops for the stitch
global_placement -density $density -skip_io

source flow/common/scan_stitch.tcl
dvu_scan_stitch $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_LIMIT) $::env(SCAN_NO_CHAIN_END) \
    $::env(SCAN_LEAF_SIZE) $::env(SCAN_BUFFERS) $::env(SCAN_CLOCK_CHAINS)

# The shared stitch puts the enable root by the east edge, where the slice has its ports.
# The top's scan_en pin is on the south edge, so the root moves next to it.
set enable_root [$block findInst scan_en_root]
set enable_pin [[$block findBTerm scan_en] getBBox]
$enable_root setLocation [$enable_pin xMin] [expr {[$enable_pin yMax] + 2 * [[$enable_root getMaster] getHeight]}]

# Timing-driven placement from the first spread, then repair
global_placement -timing_driven -incremental -density $density

# The grant port's output stage goes next to its pins at the east mouth. grant_ready steers every
# register of the stage and the registers drive the grant pins, but the placer put the stage by
# the grant FIFO in the spine, so both port paths crossed the channel's whole length. The stage's
# registers, and the gates that feed only them, move to the pins; the FIFO's data into the stage
# has a whole cycle. The legalizer then finds each cell the nearest free site.
proc top_stage_cells {block pattern} {
    set stage [dict create]
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            dict set stage [$inst getName] $inst
        }
    }
    # Twice: gates whose outputs reach only cells of the stage join it
    for {set round 0} {$round < 2} {incr round} {
        set joining {}
        foreach name [dict keys $stage] {
            foreach iterm [[dict get $stage $name] getITerms] {
                if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} { continue }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { continue }
                set driver ""
                set inside 1
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {[$other getIoType] eq "OUTPUT"} {
                        set driver $other_inst
                    } elseif {![dict exists $stage [$other_inst getName]]} {
                        set inside 0
                    }
                }
                if {$driver eq "" || !$inside || [dict exists $stage [$driver getName]]} { continue }
                set master [$driver getMaster]
                if {[$master isBlock] || [$master isSequential]} { continue }
                # Every output of the gate must stay inside the stage too
                foreach out [$driver getITerms] {
                    if {[$out getIoType] ne "OUTPUT"} { continue }
                    set out_net [$out getNet]
                    if {$out_net eq "NULL" || [llength [$out_net getBTerms]]} { set inside 0; continue }
                    foreach load [$out_net getITerms] {
                        if {[$load getIoType] ne "OUTPUT" && ![dict exists $stage [[$load getInst] getName]]} {
                            set inside 0
                        }
                    }
                }
                if {$inside} {
                    lappend joining $driver
                }
            }
        }
        foreach driver $joining {
            dict set stage [$driver getName] $driver
        }
    }
    return [dict values $stage]
}

set grant_stage [top_stage_cells $block {u_egress.u_grant.*}]
set pins_y 0
set pins 0
foreach bterm [$block getBTerms] {
    if {[string match {grant_*} [$bterm getName]]} {
        set box [$bterm getBBox]
        incr pins_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr pins
    }
}
set stage_x [expr {[[$block getDieArea] xMax] - [ord::microns_to_dbu [expr {$::env(MOUTH_LENGTH) / 2.0}]]}]
set stage_y [expr {$pins_y / $pins}]
foreach inst $grant_stage {
    $inst setLocation $stage_x $stage_y
}
puts [format "place: %d cells of the grant port's output stage moved to %.1f %.1f" [llength $grant_stage] \
    [ord::dbu_to_microns $stage_x] [ord::dbu_to_microns $stage_y]]
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
global_connect
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $::env(RESULTS_DIR)/placed.odb
write_def $::env(RESULTS_DIR)/placed.def
write_verilog $::env(RESULTS_DIR)/placed.v
