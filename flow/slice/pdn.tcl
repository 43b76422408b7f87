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
