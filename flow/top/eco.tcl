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

# REPEATERS
# The slew misses on extracted wires lie at the far ends of long nets that already have the strongest buffer, so a
# larger driver does not help. Each such net gets a chain of repeaters, one every 70 um on the straight line from its
# driver to the loads that miss, and the chain drives those loads alone. The design repair, run here for 60 slew
# misses, buffered 2,502 nets and overflowed the incremental global route, and at global route with a margin it
# buffered 45,000 nets.
set repeater_cell BUFx8_ASAP7_75t_R
set repeater_reach 70.0
proc pin_location {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
# The buffer insertion legalizes a new cell at once, before it can join the region that its point lies in, and it
# put one repeater 164 um from its chain. Each repeater is set back on its point, so that it joins that point's
# region. A point on the straight line that falls on a partition or a bank, which have no rows, moves to the nearest
# place in rows beside it: under a partition into the lower band below its pin strip, over it into the upper band,
# beside a bank into its channel. The repairs that follow may not resize or remove a repeater. A repeater that
# legalization leaves more than 10 um from its point stops the stage.
set repeater_points {}
set repeater_tolerance 10.0
set blocked_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  lappend blocked_boxes [list [[$inst getMaster] getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {ord::dbu_to_microns $value}]]
}
proc row_point {x y} {
  set margin [expr {2 * 0.27}]
  foreach entry $::blocked_boxes {
    lassign $entry master x_min y_min x_max y_max
    if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
    if {$master eq $::lane_cell} {
      set below [expr {$y_min - $::pin_strip_rows * 0.27 - $margin}]
      set above [expr {$y_max + $margin}]
      return [list $x [expr {$y - $y_min < $y_max - $y ? $below : $above}]]
    }
    return [list [expr {$x - $x_min < $x_max - $x ? $x_min - $margin : $x_max + $margin}] $y]
  }
  return [list $x $y]
}
proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
proc check_repeaters {} {
  set worst 0.0
  set astray {}
  foreach point $::repeater_points {
    lassign $point name planned_x planned_y
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [expr {hypot($x - $planned_x, $y - $planned_y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $::repeater_tolerance} { lappend astray [format "%s %.1f um" $name $distance] }
  }
  puts [format "ECO: %d repeaters, farthest %.1f um from its point" [llength $::repeater_points] $worst]
  if {[llength $astray] > 0} {
    error "ECO: [llength $astray] repeaters more than $::repeater_tolerance um from their points: [join $astray {, }]"
  }
}
proc add_repeaters {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set loads {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set added 0
  dict for {net pins} $loads {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"]
    if {[llength $driver] != 1} continue
    lassign [pin_location $driver] driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
      lassign [pin_location $pin] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set load_x [expr {$sum_x / [llength $pins]}]
    set load_y [expr {$sum_y / [llength $pins]}]
    set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
    set count [expr {max(1, int(ceil($distance / $::repeater_reach)) - 1)}]
    for {set step $count} {$step >= 1} {incr step -1} {
      set share [expr {double($step) / ($count + 1)}]
      set x [expr {$driver_x + $share * ($load_x - $driver_x)}]
      set y [expr {$driver_y + $share * ($load_y - $driver_y)}]
      lassign [row_point $x $y] x y
      set repeater [insert_buffer -buffer_cell $::repeater_cell -load_pins $pins -location [list $x $y] \
        -buffer_name repeater -net_name repeater_net]
      place_at $repeater $x $y
      lappend ::repeater_points [list [$repeater getName] $x $y]
      set pins [get_pins [$repeater getName]/A]
      incr added
    }
  }
  foreach point $::repeater_points { set_dont_touch [get_cells [lindex $point 0]] }
  return $added
}

# REPAIR
# Only a miss on extracted wires reopens the routed database. The cells that the repair adds or resizes are placed,
# and their nets lose their wires and are routed again.
if {$setup_slack < 0 || $hold_slack < $::env(ECO_HOLD_MARGIN) || $slew_misses > 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  # The repeaters join their regions and are legalized before the timing repair, which legalizes every cell it finds
  # out of place and moved repeaters that belonged to no group out of the band's regions, up to 80 um.
  if {$slew_misses > 0} {
    puts "ECO: [add_repeaters] repeaters on long nets"
    join_region_groups
    detailed_placement
    check_repeaters
  }
  if {$setup_slack < 0} { repair_timing -setup -setup_margin 0 }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  join_region_groups
  detailed_placement
  check_repeaters
  foreach point $::repeater_points { unset_dont_touch [get_cells [lindex $point 0]] }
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
