# dvu power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and channels: rails, then M5 and M6 as in the slice
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over everything feeds the slices' M6 pins. The first pair starts east of the clock
# pin so that the trunk's M7 run keeps its own track along the west edge.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.4

# M8 and M9 carry power only. Their straps cross under the modelled bumps: VDD at
# (25 + 50i, 25 + 50j) and VSS at (50 + 50i, 50 + 50j), so each rail's bumps are 50 um apart.
set bump_pitch $::env(BUMP_PITCH)
set strap_width 1.6
set strap_spacing [expr {$bump_pitch / 2.0 - $strap_width}]
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch \
    -offset [expr {$bump_pitch / 2.0}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch \
    -offset [expr {$bump_pitch / 2.0}] -starts_with POWER

# Via cut pitches above M6 keep the deck's via spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins meet the M7 straps
define_pdn_grid -name slice -macro -cells dvu_slice -voltage_domains CORE
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# Table SRAMs: M4 supply pins under the M5 straps
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name table -macro -cells {fakeram7_256x32 fakeram_256x64} -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid table -layers {M4 M5}

pdngen
