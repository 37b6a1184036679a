source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clocks.tcl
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

# CLOCK LEAVES ON EXTRACTED WIRES
# The tree stage balances the trunk's leaves with delay buffers on placement estimates. Routed, the subtrees of the
# zones under the partitions, in the lower band, come out later than estimated: in run 19 the registers of the zones
# under partitions 0 and 1, behind two delay buffers each, arrived up to 39 ps after the core clock's mean at SS and
# 46 ps at TT, and sign-off's port skew (5% of the period from the mean) failed at the scan registers among them. So
# each delay chain whose registers arrive more than 15 ps after their clock's mean at SS on extracted wires loses one
# buffer for each delay unit of the excess, at least one, the last of the chain first. The chains ahead of partition
# pins stay: the partitions' pins arrive late on extracted wires by the wire through the pin strip, and the crossing
# budgets were closed at that arrival. The changed nets are routed again and the layout is extracted again before the
# repairs below.
set rebalance_limit 15.0
proc top_registers {clock} {
  global lane_cell bank_cell
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $ref] || $ref eq $lane_cell || $ref eq $bank_cell} continue
    lappend pins $pin
  }
  return $pins
}
proc mean_arrival {pins clock} {
  set step [expr {max(1, [llength $pins] / 24)}]
  set times {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend times [pin_arrival [lindex $pins $index] $clock slow]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
# The clock of a delay chain, from the trunk buffer ahead of it.
proc chain_clock {inst} {
  for {set step 0} {$step < 40} {incr step} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[regexp {^clkbuf_(core|ring)_} [$inst getName] -> name]} { return ${name}_clk }
  }
  return ""
}
# Each chain of delay buffers, first buffer to last.
proc delay_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkdelay* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clkdelay* [[$driver getInst] getName]]} continue
    set chain [list $inst]
    while {1} {
      set loads {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
      }
      if {[llength $loads] != 1 || ![string match clkdelay* [[lindex $loads 0] getName]]} break
      set inst [lindex $loads 0]
      lappend chain $inst
    }
    lappend chains $chain
  }
  return $chains
}
proc rebalance_leaves {} {
  set means {}
  set plan {}
  foreach chain [delay_chains] {
    set clock [chain_clock [lindex $chain 0]]
    if {$clock eq ""} { error "ECO: no clock found ahead of [[lindex $chain 0] getName]" }
    set sinks [clock_sinks [[[lindex $chain end] findITerm Y] getNet]]
    set registers [get_pins [lsearch -all -inline -not -regexp $sinks {^u_lane\d+/}]]
    if {[llength $registers] < [llength $sinks] || ![llength $registers]} continue
    if {![dict exists $means $clock]} { dict set means $clock [mean_arrival [top_registers $clock] $clock] }
    set late [expr {[mean_arrival $registers $clock] - [dict get $means $clock]}]
    if {$late <= $::rebalance_limit} continue
    set count [expr {min([llength $chain], 1 + int(($late - $::rebalance_limit) / $::delay_unit))}]
    puts [format "ECO: %s chain %s, %d buffers, %d registers %.1f ps after the mean at SS: %d buffers removed" $clock \
      [[lindex $chain 0] getName] [llength $chain] [llength $registers] $late $count]
    lappend plan {*}[lrange [lreverse $chain] 0 [expr {$count - 1}]]
  }
  return $plan
}
proc remove_delay_buffers {plan} {
  set nets {}
  set names {}
  foreach inst $plan {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    lappend names [$input getName]
  }
  # A chain that loses two buffers merges the net between them into the one ahead, so only nets that remain count.
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
  }
  return $nets
}

set rebalance_plan [rebalance_leaves]
if {[llength $rebalance_plan]} {
  global_route -start_incremental
  set rebalanced [remove_delay_buffers $rebalance_plan]
  dict for {name net} $rebalanced {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/5_eco_clock_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  puts "ECO: [dict size $rebalanced] clock nets routed again"
  save_stage 5_eco
  extract_for_timing $results/5_eco_clock.spef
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
# driver to the loads that miss, and the chain drives those loads alone. The loads that miss are taken in groups, each
# load joining the first group whose centre lies within the repeater's reach of it, and each group gets a chain of its
# own: one chain to the centre of loads on both sides of their driver would end beside the driver. The design repair,
# run here for 60 slew misses, buffered 2,502 nets and overflowed the incremental global route, and at global route
# with a margin it buffered 45,000 nets.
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
    # Groups of loads as {sum_x sum_y pins}.
    set groups {}
    foreach pin $pins {
      lassign [pin_location $pin] x y
      set joined 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] sum_x sum_y members
        set count [llength $members]
        if {abs($sum_x / $count - $x) + abs($sum_y / $count - $y) <= $::repeater_reach} {
          lset groups $index [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [concat $members [list $pin]]]
          set joined 1
          break
        }
      }
      if {!$joined} { lappend groups [list $x $y [list $pin]] }
    }
    foreach group $groups {
      lassign $group sum_x sum_y members
      set load_x [expr {$sum_x / [llength $members]}]
      set load_y [expr {$sum_y / [llength $members]}]
      set distance [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
      set count [expr {max(1, int(ceil($distance / $::repeater_reach)) - 1)}]
      for {set step $count} {$step >= 1} {incr step -1} {
        set share [expr {double($step) / ($count + 1)}]
        set x [expr {$driver_x + $share * ($load_x - $driver_x)}]
        set y [expr {$driver_y + $share * ($load_y - $driver_y)}]
        lassign [row_point $x $y] x y
        set repeater [insert_buffer -buffer_cell $::repeater_cell -load_pins $members -location [list $x $y] \
          -buffer_name repeater -net_name repeater_net]
        place_at $repeater $x $y
        lappend ::repeater_points [list [$repeater getName] $x $y]
        set members [get_pins [$repeater getName]/A]
        incr added
      }
    }
  }
  foreach point $::repeater_points { set_dont_touch [get_cells [lindex $point 0]] }
  return $added
}

# USEFUL SKEW
# A setup path under the round's floor that the repair leaves, on a register whose own paths keep a delay unit and
# the ECO margin to spare, gets delay buffers ahead of its clock pin, beside the register: as many as bring it to the
# floor, two at most. The repair cannot mend such a miss where the path is wire from a partition: in run 47 the flit
# controller's waiting registers missed by up to 15.6 ps at 1.2 GHz, on a leaf clocked 18 ps before the mean, and
# their own paths kept over 400 ps. The hold repair after it pads what the later clock costs.
# The delayed clock stays inside the clock's skew limit: its arrival at SS, with each delay buffer counted at the
# upper delay unit, stays the skew margin under the clock's earliest register plus the limit. In run 50 two buffers
# on registers clocked 44 ps after the mean took the core clock's spread at SS to 102.0 ps (spare flip-flops at
# 300.2 ps, delayed registers at 402.2 ps), over the 100 ps of a register spread that Clocking, latency and power,
# section Clock trees and skew schedule, allows.
set skew_limit 100.0                    ;# ps
set skew_margin 10.0                    ;# ps kept under the limit for the final extraction
set delay_unit_upper 25.0               ;# ps, the most that one delay buffer and its wire were seen to add at SS
proc earliest_arrival {clock} {
  set earliest {}
  foreach pin [top_registers $clock] {
    set time [pin_arrival $pin $clock slow]
    if {$earliest eq {} || $time < $earliest} { set earliest $time }
  }
  return $earliest
}
proc delay_late_captures {floor} {
  set added 0
  set earliest {}
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $floor] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $clock_pin] != 1 || [llength $output] != 1} continue
    set clock [get_name [get_property $path endpoint_clock]]
    if {![dict exists $earliest $clock]} { dict set earliest $clock [earliest_arrival $clock] }
    set room [expr {[dict get $earliest $clock] + $::skew_limit - $::skew_margin - [pin_arrival $clock_pin $clock slow]}]
    set slack [get_property $path slack]
    set count [expr {min(2, int(ceil(($floor - $slack) / $::delay_unit)), int($room / $::delay_unit_upper))}]
    if {$count < 1} {
      puts [format "ECO: %s has %.1f ps, its clock %.1f ps under the skew limit: no delay buffer" \
        [get_full_name $cell] $slack $room]
      continue
    }
    if {[get_property $output slack_max] < $count * $::delay_unit + $::env(ECO_SETUP_MARGIN)} continue
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set load $clock_pin
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell $::delay_cell -load_pins $load -location [list $x $y] \
        -buffer_name clkskew -net_name clkskew_net]
      place_at $buffer $x $y
      set load [get_pins [$buffer getName]/A]
    }
    puts [format "ECO: %s has %.1f ps, its own paths keep %.1f: %d delay buffers on its clock" \
      [get_full_name $cell] $slack [get_property $output slack_max] $count]
    incr added $count
  }
  return $added
}

# REPAIR
# Only a miss on extracted wires reopens the routed database. The cells that the repair adds or resizes are placed,
# and their nets lose their wires and are routed again. A second round follows only where a slew miss or a negative
# slack is left on the new extraction: in run 20 a net that the first round routed again came out 160 um long and
# missed the slew limit at one pin. The first round also repairs setup under its own margin, because the router's
# extraction read the slowest crossing (the lane 1 synd_s0 combine, commit 088b5ad) 8 ps better than sign-off's.
for {set round 1} {$round <= 2} {incr round} {
  set setup_floor [expr {$round == 1 ? $::env(ECO_SETUP_MARGIN) : 0}]
  set hold_floor [expr {$round == 1 ? $::env(ECO_HOLD_MARGIN) : 0}]
  if {$setup_slack >= $setup_floor && $hold_slack >= $hold_floor && $slew_misses == 0} break
  puts "ECO: round $round"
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
  set port_buffers [hold_port_buffers]
  if {$setup_slack < $setup_floor} { repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) }
  if {$setup_slack < $setup_floor} { puts "ECO: [delay_late_captures $setup_floor] delay buffers on clock pins" }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  release_port_buffers $port_buffers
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
  # A hold buffer beside a bank's pins left one short that further calls on the same wires kept (first layout of the
  # power recovery). While markers are left, up to three times, the signal nets that they name lose their wires and
  # are routed again from the global route.
  for {set call 1} {$call <= 3} {incr call} {
    set channel [open $reports/5_eco_drc.rpt]
    set text [read $channel]
    close $channel
    set markers [regexp -all -line {^violation type:} $text]
    if {$markers == 0} break
    set named {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      if {$name ni {VDD VSS}} { dict set named $name 1 }
    }
    # A net that ends at a bank's pin has its driver moved 2 um further from the bank, with every net of that
    # driver routed again.
    set moved 0
    foreach name [dict keys $named] {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set bank ""
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} { set bank [$iterm getInst] }
      }
      set driver [$net getFirstOutput]
      if {$bank eq "" || $driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
      set bank_box [$bank getBBox]
      set box [$inst getBBox]
      set step [ord::microns_to_dbu 2.0]
      set x [expr {[$box xMin] < [$bank_box xMin] ? [$box xMin] - $step : [$box xMin] + $step}]
      $inst setLocation $x [$box yMin]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { dict set named [[$iterm getNet] getName] 1 }
      }
      incr moved
    }
    if {$moved} {
      set placed {}
      foreach inst [$block getInsts] { dict set placed [$inst getName] [$inst getLocation] }
      join_region_groups
      detailed_placement
      foreach inst [$block getInsts] {
        if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { dict set named [[$iterm getNet] getName] 1 }
        }
      }
    }
    puts "ECO: $markers router markers left, call $call: $moved drivers moved from a bank, [dict size $named] nets routed again ([join [dict keys $named] {, }])"
    global_route -start_incremental
    foreach name [dict keys $named] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  }
  save_stage 5_eco
  extract_for_timing $results/5_eco.spef
  report_clock_slack
  report_hold_slack
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  set slew_misses [sta::max_slew_violation_count]
  puts [format "ECO: after repair, %d slew and %d load misses" $slew_misses [sta::max_capacitance_violation_count]]
}

# POWER RECOVERY
# Cells with setup slack to spare at 1.2 GHz move to the regular threshold (flow/common.tcl); the wires stay, so the
# stage is saved again and its timing read on the same extraction.
# RECOVER_SETUP_MARGIN=off leaves the stage out, as in the attempts that measured the other levers alone.
if {$::env(RECOVER_SETUP_MARGIN) ne "off"} {
  recover_power_by_threshold $::env(RECOVER_SETUP_MARGIN)
  save_stage 5_eco
  extract_for_timing $results/5_eco.spef
  report_clock_slack
  report_hold_slack
  puts [format "ECO: after power recovery, worst setup %.1f ps, worst hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}
