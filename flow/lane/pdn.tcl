source flow/common.tcl
load_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# M1 and M2 rails under every row, M3 straps for the rails' current, M5 straps that are also the supply pins which
# the top reaches from M6. The M5 pitch is a multiple of the M6 track so that the top's via stacks land.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M3 -width 0.09 -spacing 0.09 -pitch 8.64 -offset 3.24
add_pdn_stripe -grid lane -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $::env(M5_STRAP_SPACING) \
    -pitch $::env(M5_STRAP_PITCH) -offset $::env(M5_STRAP_OFFSET)
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M3}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_pdn
