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

# PINS
# Lane input on the upper edge, core and scan on the lower edge, the ring at the lower corners so that it runs from
# each copy to the next along the lower band. The pins are placed once the grid stands, and keep clear of every
# supply shape near the edge.
set width $::env(LANE_WIDTH)
set_io_pin_constraint -region top:* -pin_names [port_names lane_sym* lane_clk lane_rst_n]
set_io_pin_constraint -region bottom:0.5-6.5 -pin_names [port_names ring_in_*]
set_io_pin_constraint -region bottom:[expr {$width - 6.5}]-[expr {$width - 0.5}] -pin_names [port_names ring_out_*]
set_io_pin_constraint -region bottom:8-[expr {$width - 8}] -pin_names [port_names core_* ring_clk lane_index* flit_* synd_* crc_* dsk_* stat_* scan_*]
set excluded [supply_pin_exclusions M4 M5 $::env(PIN_SUPPLY_REACH) $::env(PIN_CLEARANCE) 0.024]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 {*}$excluded
check_pin_clearance $::env(PIN_CLEARANCE)
save_stage 2_pdn
