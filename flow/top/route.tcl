source [file dirname [info script]]/settings.tcl
load_corners 5_cts
set_routing_layers -signal M2-M7 -clock $::env(MIN_CLOCK_LAYER)-M7
set block [ord::get_db_block]

# The kit gives M8 and M9 no resistance; these are its extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# PIN EDGES
# The partitions' lower pins stand on M5 at the M5 pitch. Where the router reached them from M6, the landings of
# neighbouring pins broke the end-of-line and spacing rules by the thousand, so M6 and V5 are closed along the
# lower edge of each partition while the top is routed, and the pins leave downwards on M5. The partition's LEF
# opens M5 around each of these pins (Bongo-TRG top floorplan, section Detailed route).
set tech [[ord::get_db] getTech]
set edge_obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_cell} continue
  set box [$inst getBBox]
  foreach layer {V5 M6} {
    lappend edge_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] \
      [$box xMax] [expr {[$box yMin] + [ord::microns_to_dbu 0.4]}]]
  }
}

# GLOBAL ROUTE
# The tree and the hold buffers leave a few gcell edges in the lower band short by a track or so, which the
# detailed router may still settle, so the global route is allowed to overflow and the overflow is reported.
global_route -allow_congestion -verbose -congestion_report_file $reports/5_route_first_congestion.rpt
estimate_parasitics -global_routing
report_clock_slack
report_hold_slack

# REPAIR
# All nets are routed afresh after the repair, since an incremental update left the band far more crowded (9% of
# the die over what detailed routing fills, against 6% from a fresh route).
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
join_region_groups
detailed_placement
check_placement -verbose
global_route -allow_congestion -verbose -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing
report_clock_slack
report_hold_slack

# DETAILED ROUTE
# The router stops by itself once it judges that the violations left lie at obstructions or pins, after four rounds
# here, with or without the time limit, which only bounds a route that goes on.
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  -droute_time_limit 900

# A further call starts from the routed wires and works on the places left. One such call took the first route's 133
# violations at the corners of the central region down to 5, so up to three follow while any is left.
proc route_markers {file} {
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
for {set call 1} {$call <= 3 && [route_markers $reports/5_route_drc.rpt] > 0} {incr call} {
  puts "Detailed route, call [expr {$call + 1}]: [route_markers $reports/5_route_drc.rpt] violations left"
  detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    -droute_time_limit 900
}
puts "Detailed route: [route_markers $reports/5_route_drc.rpt] violations left"
foreach obstruction $edge_obstructions {
  odb::dbObstruction_destroy $obstruction
}
$block setDefUnits 1000
save_stage 5_route
