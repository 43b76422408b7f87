# Power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6 for the top's M7 straps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.08 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 2.16 -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Banks: dense M5 straps over each bank macro join its M4 supply bars to the M6 pins that cross it
define_pdn_grid -name banks -macro -cells fakeram7_128x64 -voltage_domains CORE -halo {1.08 0.54 1.08 0.54}
add_pdn_stripe -grid banks -layer M5 -width 0.216 -pitch 2.16 -offset 0.54 -snap_to_grid
add_pdn_connect -grid banks -layers {M2 M5}
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Other macros: their M4 supply bars join the M5 straps that cross them
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# The bank grid's vias from each macro's M4 supply bars up to the 216 nm M5 straps come from the
# kit's wide power via rule, whose M4 plate takes the bar's whole height of 96 nm: four times
# M4's minimum width, which rule M4.W.3 forbids (an even multiple). Each is replaced by a via with
# one row of the same 216 nm cuts on a 72 nm plate centred on the bar, 24 nm of M4 above and
# below the cut. The plate stays inside the bar, and M5 is the strap's own.
proc slice_bar_vias {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set m4 [$tech findLayer M4]
    set v4 [$tech findLayer V4]
    set m5 [$tech findLayer M5]
    set bar_via [odb::dbVia_create $block via4_5_216_72_bar]
    odb::dbBox_create $bar_via $m4 -108 -36 108 36
    odb::dbBox_create $bar_via $v4 -108 -12 108 12
    odb::dbBox_create $bar_via $m5 -108 -12 108 12
    set replaced 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            set olds {}
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getBlockVia]
                if {$via eq "NULL" || $via eq ""} {
                    continue
                }
                set plate ""
                foreach via_box [$via getBoxes] {
                    if {[[$via_box getTechLayer] getName] eq "M4"} {
                        set plate [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
                    }
                }
                if {$plate eq {-108 -48 108 48} && [[$via getTopLayer] getName] eq "M5"} {
                    lappend olds $box
                }
            }
            foreach box $olds {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $bar_via $x $y STRIPE
                incr replaced
            }
        }
    }
    if {$replaced == 0} {
        error "pdn: no bank bar via was found to replace"
    }
    puts "pdn: $replaced bank bar vias on 72 nm M4 plates"
}
slice_bar_vias
