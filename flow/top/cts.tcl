source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/budgets.tcl
source [file dirname [info script]]/clocks.tcl
set ::clock_tree_built 0
load_corners 4_grt
set_routing_layers -signal M2-M7 -clock $::env(MIN_CLOCK_LAYER)-M7
set block [ord::get_db_block]

# The kit gives M8 and M9 no resistance; these are its extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# A trunk buffer at a point in microns, driven from a net, with a net of its own for its loads. The net's name differs
# from the buffer's, since a netlist reader refuses a cell and a wire of one name. It is put on the
# nearest site and held there (FIRM), so that legalization moves the cells under it rather than the buffer itself.
# Left free, the buffers in the full lower band were moved up to 70 um.
set trunk_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
proc trunk_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set row [nearest_row [dbu $x] [dbu $y]]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set last [expr {[$row getSiteCount] - [$::trunk_master getWidth] / $site}]
  set column [expr {max(0, min($last, round(([dbu $x] - $origin) / double($site))))}]
  set column [free_column $row $column $last [expr {[$::trunk_master getWidth] / $site}]]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$origin + $column * $site}] [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  dict lappend ::fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# The nearest column from which a cell of a given width in sites clears the taps and end caps of its row, which are
# fixed before the tree is built, and the trunk buffers placed so far.
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set box [$inst getBBox]
  dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
}
proc free_column {row column last width} {
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set taken [expr {[dict exists $::fixed_cells [lindex [$row getOrigin] 1]] ? [dict get $::fixed_cells [lindex [$row getOrigin] 1]] : {}}]
  for {set step 0} {$step <= $last} {incr step} {
    foreach candidate [list [expr {$column + $step}] [expr {$column - $step}]] {
      if {$candidate < 0 || $candidate > $last} continue
      set left [expr {$origin + $candidate * $site}]
      set right [expr {$left + $width * $site}]
      set clear 1
      foreach span $taken {
        if {$right > [lindex $span 0] && $left < [lindex $span 1]} { set clear 0; break }
      }
      if {$clear} { return $candidate }
    }
  }
  error "no free site in the row at [ord::dbu_to_microns [lindex [$row getOrigin] 1]] um"
}

# The row nearest to a point, its height first, then its reach along x.
proc nearest_row {x y} {
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set outside [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] - 1000 ? $x - [$box xMax] + 1000 : 0)}]
    set distance [expr {abs([lindex [$row getOrigin] 1] - $y) * 1000.0 + $outside}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc iterm_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [um $x]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + [um $x]}]
    set sum_y [expr {$sum_y + [um $y]}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# GEOMETRY
set core [$block getCoreArea]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set die_centre [expr {[um [[$block getDieArea] xMax]] / 2}]
set lane_master [[ord::get_db] findMaster $lane_cell]
set lane_width [um [$lane_master getWidth]]
set centre_left [expr {$lane_count / 2 * $lane_width}]
set centre_right [expr {[um [[$block getDieArea] xMax]] - $centre_left}]
set row_height 0.27
set trunk_y [expr {$core_bottom + 4 * $row_height}]

# CLOCK TRUNKS
# The core and ring clocks get the same trunk. Each sink goes to the partition pair, the part of the central region
# or the bank pair under which it lies. The partitions are grouped in pairs, 0 and 1, 2 and 3 on the left, 4 and 5,
# 6 and 7 on the right. A flop outside the central region that was placed above the lower band gets a tap of its own,
# so that its wire does not delay the whole zone. A clock gate hangs one level higher on the trunk, because the tree
# below it is one level deeper.
proc pair_of {x} {
  if {$x < $::centre_left} { return [expr {int($x / (2 * $::lane_width))}] }
  return [expr {2 + int(($x - $::centre_right) / (2 * $::lane_width))}]
}

# The banks are the schedule's one group, on taps of their own.
proc scheduled_on_tap {name clock} {
  foreach row [top_skew_schedule] {
    lassign $row group group_clock pattern branch
    if {$group_clock eq $clock && $branch eq "tap" && [string match $pattern $name]} { return 1 }
  }
  return 0
}

set band_top [expr {$core_bottom + $lower_band_rows * $row_height}]
set trunk_reach 70.0

# Three levels of buffers in the lower band, the same for every partition pair: the root, one buffer for each half
# of the strip and one for the central region, then one at the middle of each partition pair and one for each half of
# the central region. The partition pins hang on the third level, since the partition's own tree follows. The top's
# flops and the banks hang on a fourth level of tap buffers, and the tree builder clocks the flops below them. The
# root stands at the port when the port is near the die's centre; the ring clock's port is at the left end, and a
# chain of buffers along the trunk's row carries it to the root at the centre, which adds the same delay to every
# sink. The ring's clock gates, about a hundred, spread over the central region, and one trunk buffer that drove them
# all clocked their registers 175 ps after the partitions. Under the zones' taps the tree builder balanced them
# against the free flops only within 100 ps, so they get a tap of their own for each half of the die, and the tree
# builder balances the gates alone. Returns the tap nets.
proc build_trunk {clock trunk_y gates_on_trunk} {
  global block die_centre centre_left centre_right lane_cell bank_cell lane_width lane_count band_top row_height
  set prefix clkbuf_[string map {_clk {}} $clock]
  set clock_net [[$block findBTerm $clock] getNet]
  set lane_pins {}
  set bank_pins {}
  set zone_pins {}
  set gate_pins {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$iterm getAvgXY] found x y
    set x [um $x]
    set y [um $y]
    set side [expr {$x < $die_centre ? "left" : "right"}]
    set outside [expr {$x < $centre_left || $x > $centre_right}]
    if {[$master getName] eq $lane_cell} {
      dict lappend lane_pins [pair_of $x] $iterm
    } elseif {[$master getName] eq $bank_cell} {
      if {![scheduled_on_tap [$inst getName] $clock]} { error "[$inst getName] has no tap row in the skew schedule" }
      if {![regexp {u_bank(\d+)} [$inst getName] -> bank]} { error "no bank index in [$inst getName]" }
      dict lappend bank_pins [expr {$bank / 2}] $iterm
    } elseif {[string match ICG* [$master getName]]} {
      if {$gates_on_trunk} {
        dict lappend gate_pins [expr {$outside ? $side : "centre"}] $iterm
      } else {
        dict lappend zone_pins gates_$side $iterm
      }
    } elseif {$outside} {
      set zone "lane[expr {$x < $centre_left ? int($x / $lane_width) : $lane_count / 2 + int(($x - $centre_right) / $lane_width)}]"
      if {$y > $band_top} { append zone _upper }
      dict lappend zone_pins $zone $iterm
    } else {
      dict lappend zone_pins "centre_$side" $iterm
    }
  }

  set port_x $die_centre
  foreach bpin [[$block findBTerm $clock] getBPins] {
    set box [$bpin getBBox]
    set port_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set feed $clock_net
  set root_x $port_x
  if {abs($port_x - $die_centre) > $::trunk_reach} {
    set root_x $die_centre
    set steps [expr {int(ceil(abs($root_x - $port_x) / $::trunk_reach))}]
    for {set step 0} {$step < $steps} {incr step} {
      set feed [trunk_buffer ${prefix}_feed$step [expr {$port_x + $step * ($root_x - $port_x) / $steps}] $trunk_y $feed]
    }
  }
  set root [trunk_buffer ${prefix}_root $root_x $trunk_y $feed]
  set pair_width [expr {2 * $lane_width}]
  set level_one [dict create \
    left [trunk_buffer ${prefix}_left [expr {$pair_width}] $trunk_y $root] \
    centre [trunk_buffer ${prefix}_centre $die_centre $trunk_y $root] \
    right [trunk_buffer ${prefix}_right [expr {$centre_right + $pair_width}] $trunk_y $root]]
  set level_two {}
  for {set pair 0} {$pair < $lane_count / 2} {incr pair} {
    set x [expr {$pair < 2 ? ($pair + 0.5) * $pair_width : $centre_right + ($pair - 1.5) * $pair_width}]
    dict set level_two pair$pair [trunk_buffer ${prefix}_pair$pair $x $trunk_y [dict get $level_one [expr {$pair < 2 ? "left" : "right"}]]]
  }
  foreach side {left right} {
    set x [expr {$side eq "left" ? ($centre_left + $die_centre) / 2 : ($die_centre + $centre_right) / 2}]
    dict set level_two centre_$side [trunk_buffer ${prefix}_centre_$side $x $trunk_y [dict get $level_one centre]]
  }
  dict for {pair iterms} $lane_pins {
    move_sinks $iterms [dict get $level_two pair$pair]
  }
  dict for {area iterms} $gate_pins {
    move_sinks $iterms [dict get $level_one $area]
  }

  # Taps: one a zone at the middle of its flops, two rows above the trunk in the band, and one a bank pair at the
  # middle of its clock pins in the pair's channel.
  set tap_nets {}
  dict for {zone iterms} $zone_pins {
    lassign [centroid $iterms] x y
    if {[regexp {^lane(\d)(_upper)?$} $zone -> lane upper]} {
      set parent [dict get $level_two pair[expr {$lane / 2}]]
      if {$upper eq ""} { set y [expr {$trunk_y + 2 * $row_height}] }
    } elseif {[regexp {^gates_(left|right)$} $zone -> side]} {
      set parent [dict get $level_two centre_$side]
    } else {
      set parent [dict get $level_two $zone]
    }
    set tap [trunk_buffer ${prefix}_tap_$zone $x $y $parent]
    move_sinks $iterms $tap
    lappend tap_nets [$tap getName]
    puts [format "%s tap %s: %d sinks, at %.1f %.1f" $clock $zone [llength $iterms] $x $y]
  }
  dict for {pair iterms} $bank_pins {
    lassign [centroid $iterms] x y
    set tap [trunk_buffer ${prefix}_banks$pair $x $y [dict get $level_two [expr {$pair < 2 ? "centre_left" : "centre_right"}]]]
    move_sinks $iterms $tap
    puts [format "%s bank tap %d: %d clock pins, at %.1f %.1f" $clock $pair [llength $iterms] $x $y]
  }
  return $tap_nets
}

# CLOCK GATES AT THEIR REGISTERS
# A clock gate has few pins, and the placer left the core's gates near the trunk or the centre, up to 250 um from
# registers that stand in the combine's band or beside the banks: the tree builder then ran their subtrees over that
# distance, and their registers were clocked up to 500 ps after the others (first layout of the power recovery). So
# each gate on the core clock moves to the middle of the registers it clocks before the trunk is built, and hangs on
# the trunk's first level by where it then stands; it joins the region it stands in before legalization.
proc place_gates_at_registers {clock} {
  set clock_net [[$::block findBTerm $clock] getNet]
  set moved 0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set loads {}
    foreach load [$gated getITerms] {
      if {![$load isOutputSignal]} { lappend loads $load }
    }
    if {![llength $loads]} continue
    lassign [centroid $loads] x y
    set box [$inst getBBox]
    $inst setLocation [expr {[dbu $x] - [$box dx] / 2}] [expr {[dbu $y] - [$box dy] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}
puts "Clock gates moved to their registers: [place_gates_at_registers core_clk]"
join_region_groups
detailed_placement

# The two trunks run in rows of their own, with the core's zone taps between them.
set tap_nets [build_trunk core_clk $trunk_y 1]
lappend tap_nets {*}[build_trunk ring_clk [expr {$trunk_y + 4 * $row_height}] 0]

# LANE CLOCKS
# One buffer in the upper band over each partition's lane clock pin, then the partition's own tree.
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set net [[$block findBTerm lane${lane}_clk] getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { error "lane${lane}_clk: expected the partition pin alone, found [llength $iterms] pins" }
  set x [iterm_x [lindex $iterms 0]]
  set buffered [trunk_buffer clkbuf_lane${lane}_clk $x [expr {$core_top - 4 * $row_height}] $net]
  move_sinks $iterms $buffered
}

# TREES BELOW THE TAPS
# Nets behind clock gates are listed, or they would get no tree.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} { lappend tap_nets [$gated getName] }
}
# Sign-off allows 60 ps of clock slew at TT. Aimed at the library's limit, the 64 flops of one CRC hop saw 76 ps, so
# the tree aims lower, at 45 ps at SS.
clock_tree_synthesis -clk_nets $tap_nets -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -max_slew 45 \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
set_propagated_clock [all_clocks]

# The tree builder places its buffers clear of the combine hops' regions, so the subtrees of the lane zones, whose
# flops stand in those regions, came out up to 94 um from their flops, and their long leaf wires broke the clock slew
# limit. Each buffer that the builder placed more than 10 um from the middle of its loads moves there, leaves first,
# then joins the region it stands in before legalization.
proc centre_clock_buffers {} {
  set moved 0
  foreach inst [$::block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} continue
    set box [$inst getBBox]
    set x [expr {round($sum_x / $count - [$box dx] / 2.0)}]
    set y [expr {round($sum_y / $count - [$box dy] / 2.0)}]
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > [dbu 10]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}
for {set pass 1} {$pass <= 3} {incr pass} {
  puts "Clock buffers moved to their loads, pass $pass: [centre_clock_buffers]"
}
join_region_groups
detailed_placement
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# BALANCE
# The subtrees below the trunk differ in depth: a zone tap with one flop has one buffer, a central tap with 2,900 flops
# three, and a tap of clock gates a gate and a tree below each. The tree builder balances within a tap alone, and a
# small change of placement moved the core skew from 50 to 116 ps. So the arrivals at SS are evened out at the trunk's
# leaves (zone taps, partition pins, clock gates on the trunk): each leaf whose registers arrive early gets buffers
# ahead of it, at most two a round, measured again after legalization, in up to five rounds. The target is the latest
# leaf of the first round, so that a buffer that adds more than expected does not move it. The banks' taps keep their
# scheduled offset. A leaf whose clock pins belong to a group on a "trunk N" branch of the skew schedule aims N ps from
# that target, which the other leaves set; balancing only delays a leaf, so a group that arrives later stays there.
# Such a leaf takes a buffer only while it is a whole delay unit ahead of its aim: a buffer ahead of a partition pin
# drives the wire through the pin strip and adds more than the unit.
set balance_step 12.0

# The offset in ps at SS of the schedule's group that holds a leaf's first clock pin, or 0.
proc leaf_offset {clock leaf} {
  set pin [lindex $leaf 3 0]
  set cell [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  foreach row [top_skew_schedule] {
    lassign $row group group_clock pattern branch
    if {$group_clock ne $clock || ![regexp {^trunk (-?[0-9.]+)$} $branch -> offset]} continue
    if {[string match $pattern $cell]} { return $offset }
  }
  return 0.0
}

proc place_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]]]
}

# A partition pin or a clock gate behind the delay chain that starts at an iterm, as a leaf, or nothing. A partition's
# buffers stand at its driver, since its pin lies on its outline.
proc chain_end {iterm} {
  global lane_cell
  set inst [$iterm getInst]
  if {[string match clkdelay* [$inst getName]]} {
    set leaves {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {![$load isOutputSignal]} { lappend leaves {*}[chain_end $load] }
    }
    return $leaves
  }
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[[$inst getMaster] getName] eq $lane_cell} {
    return [list [list $pin {*}[place_of [[[$iterm getNet] getFirstOutput] getInst]] [list $pin] partition]]
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [list [list $pin {*}[place_of $inst] [clock_sinks [[$inst findITerm GCLK] getNet]] gate]]
  }
  return {}
}

# Leaves as {input pin, x, y, clock pins below, kind}.
proc trunk_leaves {clock} {
  global block
  set prefix clkbuf_[string map {_clk {}} $clock]
  set leaves {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${prefix}_* $name] || [string match ${prefix}_banks* $name]} continue
    set net [[$inst findITerm Y] getNet]
    if {[string match ${prefix}_tap_* $name]} {
      lappend leaves [list $name/A {*}[place_of $inst] [clock_sinks $net] tap]
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match clkbuf_* [[$iterm getInst] getName]]} continue
      lappend leaves {*}[chain_end $iterm]
    }
  }
  return $leaves
}

proc leaf_arrival {clock leaf} {
  global below
  lassign $leaf input x y pins kind
  set step [expr {max(1, [llength $pins] / 24)}]
  set times {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set time [pin_arrival [get_pins [lindex $pins $index]] $clock slow]
    if {$kind eq "partition"} { set time [expr {$time + [dict get $below "slow $clock"]}] }
    lappend times $time
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc balance_trunk {clock} {
  set added 0
  for {set round 1} {$round <= 5} {incr round} {
    set leaves [trunk_leaves $clock]
    set arrivals [lmap leaf $leaves { leaf_arrival $clock $leaf }]
    set offsets [lmap leaf $leaves { leaf_offset $clock $leaf }]
    if {$round == 1} {
      # The latest leaves set the target that every other leaf is delayed to.
      set order [lsort -real -decreasing -indices $arrivals]
      foreach index [lrange $order 0 9] {
        puts [format "Balance %s, round 1: leaf %s arrives %.1f ps at SS, %d clock pins" $clock \
          [lindex $leaves $index 0] [lindex $arrivals $index] [llength [lindex $leaves $index 3]]]
      }
      set free {}
      foreach arrival $arrivals offset $offsets { if {$offset == 0} { lappend free $arrival } }
      if {![llength $free]} { error "balance $clock: every trunk leaf belongs to a scheduled group" }
      set target [tcl::mathfunc::max {*}$free]
    }
    set inserted 0
    set scheduled {}
    foreach leaf $leaves arrival $arrivals offset $offsets {
      set gap [expr {$target + $offset - $arrival}]
      if {$offset != 0} { dict lappend scheduled $offset [expr {$arrival - $target}] }
      if {$gap < $::balance_step} continue
      if {$offset == 0} {
        set count [expr {min(2, max(1, int($gap / $::delay_unit)))}]
      } else {
        set count [expr {min(2, int($gap / $::delay_unit))}]
        if {$count == 0} continue
      }
      lassign $leaf input x y
      for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $input] -location [list $x $y] \
          -buffer_name clkdelay -net_name clkdelay_net]
        $buffer setLocation [dbu $x] [dbu $y]
        $buffer setPlacementStatus PLACED
        set input [$buffer getName]/A
        incr inserted
      }
    }
    puts [format "Balance %s, round %d: %d leaves, %.1f to %.1f ps at SS against %.1f, %d buffers added" $clock \
      $round [llength $leaves] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target $inserted]
    dict for {offset times} $scheduled {
      puts [format "Balance %s, round %d: %d scheduled leaves aimed at %+.1f ps arrive at %+.1f to %+.1f" $clock $round \
        [llength $times] $offset [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    if {$inserted == 0} break
    incr added $inserted
    join_region_groups
    detailed_placement
    estimate_parasitics -placement
  }
  return $added
}
foreach clock {core_clk ring_clk} {
  puts "Balance $clock: [balance_trunk $clock] buffers"
}

# INSERTION AND SKEW
report_top_clock_tree $reports/5_cts_tree_clock.tsv
report_clock_slack
report_hold_slack
report_lane_budgets
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_cts_tree_hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_cts_tree_setup.txt

# REPAIR
# Setup at the slow corner, hold at both.
set port_buffers [hold_port_buffers]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
release_port_buffers $port_buffers
set square [expr {[$block getDbUnitsPerMicron] ** 2}]
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($square)}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "Hold buffers: %d, %.1f um2, %.1f%% of the top's cell area" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
join_region_groups
detailed_placement
check_placement -verbose
$block setDefUnits 1000
save_stage 5_cts

# TIMING
estimate_parasitics -placement
report_top_clock_tree $reports/5_cts_clock.tsv
report_clock_slack
report_hold_slack
report_port_slack
report_lane_budgets
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_cts_hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_cts_setup.txt
report_design_area
