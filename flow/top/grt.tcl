source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/budgets.tcl

read_top_lefs
read_libraries
read_db $results/3_place.odb
read_constraints
set_routing_layers -signal M2-M7
set block [ord::get_db_block]

# The kit gives M8 and M9 no resistance; these are its extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

proc report_stage {label} {
  puts "Timing at $label"
  report_clock_slack
  report_lane_budgets
}

# FIRST ROUTE
# The router writes a congestion report only where edges overflow, so the old
# ones go first.
file delete -force $reports/4_grt_first_congestion.rpt $reports/4_grt_congestion.rpt $reports/4_grt_crowding.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/4_grt_first_congestion.rpt
estimate_parasitics -global_routing
report_stage "first route"

# REPAIR ON THE ROUTES
# The crossings are held to the top's share as in placement. Slew and load
# were repaired in placement; a second repair_design here found no room in the
# rows and was taken back after four minutes.
hold_lane_budgets
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
release_lane_budgets
join_region_groups
detailed_placement
check_placement -verbose

# FINAL ROUTE
# All nets are routed afresh. An incremental update after the repair left the
# die more crowded (6% over what detailed routing fills, against 4.4% from a
# fresh route of the same placement).
global_route -allow_congestion -verbose -congestion_report_file $reports/4_grt_congestion.rpt

# TIMING
estimate_parasitics -global_routing
report_stage "global route"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/4_grt_paths.txt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $reports/4_grt_ends.txt
report_design_area

# CROWDING
# The routes fit the gcells, but detailed routing fills less than their full
# capacity. Where the tools have a check for that, it is given as a script and
# writes the crowded places to reports/4_grt_crowding.rpt.
if {[info exists ::env(GRT_CHECK_TCL)]} {
  source $::env(GRT_CHECK_TCL)
} else {
  puts "Crowding: no check of the routes given (GRT_CHECK_TCL)"
}

$block setDefUnits 1000
save_stage 4_grt
write_verilog $results/4_grt.v
