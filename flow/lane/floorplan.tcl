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
# The outline is derived in the partition floorplan notes and shared with the top through the settings. The rows stop
# one row short of the lower and upper edge, so that the outer rails, their via stacks and the cells' own layers stay
# inside the outline.
set width $::env(LANE_WIDTH)
set height $::env(LANE_HEIGHT)
set margin $::env(LANE_EDGE_MARGIN)
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $margin $width [expr {$height - $margin}]] \
    -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SCAN FLOPS
swap_scan_flops

# TAPS
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME)

save_stage 1_floorplan
