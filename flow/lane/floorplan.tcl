source flow/common.tcl
source flow/scan.tcl

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

# OUTLINE
# The outline is derived in the partition floorplan notes and shared with the top through the settings.
set width $::env(LANE_WIDTH)
set height $::env(LANE_HEIGHT)
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SCAN FLOPS
swap_scan_flops

# TAPS
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

# PINS
# Lane input on the upper edge, core and scan on the lower edge, the ring at the lower corners so that it runs from
# each copy to the next along the lower band.
set_io_pin_constraint -region top:* -pin_names [port_names lane_sym* lane_clk lane_rst_n]
set_io_pin_constraint -region bottom:0.5-6.5 -pin_names [port_names ring_in_*]
set_io_pin_constraint -region bottom:[expr {$width - 6.5}]-[expr {$width - 0.5}] -pin_names [port_names ring_out_*]
set_io_pin_constraint -region bottom:8-[expr {$width - 8}] -pin_names [port_names core_* ring_clk lane_index* flit_* synd_* crc_* dsk_* stat_* scan_*]
# Pins keep clear of the M5 supply straps, which the grid stage runs over the full height, by a track on each side.
set excluded {}
set pair [expr {2 * $::env(M5_STRAP_WIDTH) + $::env(M5_STRAP_SPACING)}]
for {set x $::env(M5_STRAP_OFFSET)} {$x < $width} {set x [expr {$x + $::env(M5_STRAP_PITCH)}]} {
    foreach edge {top bottom} {
        lappend excluded -exclude $edge:[expr {$x - 0.096}]-[expr {$x + $pair + 0.096}]
    }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096 {*}$excluded
save_stage 1_floorplan
