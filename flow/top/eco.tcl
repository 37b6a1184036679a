source [file dirname [info script]]/settings.tcl
load_corners 5_route
set_routing_layers -signal M2-M7 -clock $::env(MIN_CLOCK_LAYER)-M7
set block [ord::get_db_block]
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# EXTRACTED TIMING
# The stage is saved ahead of each extraction, which would drop the router's patches.
$block setDefUnits 1000
save_stage 5_eco
# Extraction refuses a layout whose nets touch, and then there is nothing to repair against.
if {[catch {extract_for_timing $results/5_route.spef} message]} {
  puts "ECO: no repair, the extraction refused the routed layout ($message)"
  exit
}
report_clock_slack
report_hold_slack
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d load misses on extracted wires" \
  $setup_slack $hold_slack $slew_misses $load_misses]

# REPAIR
# Only a timing miss on extracted wires reopens the routed database. The cells that the repair adds or resizes are
# placed, and their nets lose their wires and are routed again. Slew and load misses are reported and left: the
# design repair, run here for 60 slew misses, buffered 2,502 nets and overflowed the incremental global route, and at
# global route with a margin it buffered 45,000 nets.
if {$setup_slack < 0 || $hold_slack < $::env(ECO_HOLD_MARGIN)} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  if {$setup_slack < 0} { repair_timing -setup -setup_margin 0 }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  join_region_groups
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  save_stage 5_eco
  extract_for_timing $results/5_eco.spef
  report_clock_slack
  report_hold_slack
  puts [format "ECO: after repair, %d slew and %d load misses" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
