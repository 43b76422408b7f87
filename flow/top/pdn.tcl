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

# M7 in the spine and channels keeps its signal tracks. The first pair starts east of the
# clock pin so that the trunk's M7 run keeps its own track along the west edge.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.4

# M8 and M9 carry power only, at the widest strap the deck allows (2 um) with 1 um spacing.
# Each rail's M9 pitch is an odd fraction of the bump pitch, so that a strap of each rail
# runs through every bump site of that rail.
set bump_pitch $::env(BUMP_PITCH)
set m8_pitch $::env(M8_STRAP_PITCH)
set m9_pitch [expr {double($bump_pitch) / $::env(M9_STRAPS_PER_BUMP)}]
set strap_width 2.0
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing [expr {$m8_pitch / 2.0 - $strap_width}] \
    -pitch $m8_pitch -offset [expr {$m8_pitch / 2.0}] -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing [expr {$m9_pitch / 2.0 - $strap_width}] \
    -pitch $m9_pitch -offset [expr {fmod($bump_pitch / 2.0, $m9_pitch)}] -starts_with POWER

# Via cut pitches above M6 keep the deck's via spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices: dense M7 over each slice takes the M8 straps down to its M6 pin stripes. The
# grid replaces the spine's M7 over the slice. Its offset counts from the slice's west
# edge and keeps slice 0's west strip free for the trunk.
set slice_m7_pitch $::env(SLICE_M7_PITCH)
define_pdn_grid -name slice -macro -cells dvu_slice -voltage_domains CORE
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing [expr {$slice_m7_pitch / 2.0 - 0.544}] \
    -pitch $slice_m7_pitch -offset 5.4
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.114

# Table SRAMs: M4 supply pins under the M5 straps
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name table -macro -cells {fakeram7_256x32 fakeram_256x64} -voltage_domains CORE \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid table -layers {M4 M5}

pdngen
