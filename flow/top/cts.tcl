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
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $::block [string map {clkbuf_ clknet_} $name]]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# The nearest column from which a cell of a given width in sites clears the taps and end caps of its row, which are
# fixed before the tree is built.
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

# CORE CLOCK SINKS
# Each sink goes to the partition pair, the part of the central region or the bank pair under which it lies. The
# partitions are grouped in pairs, 0 and 1, 2 and 3 on the left, 4 and 5, 6 and 7 on the right. A flop outside the
# central region that was placed above the lower band gets a tap of its own, so that its wire does not delay the
# whole zone. A clock gate hangs one level higher on the trunk, because the tree below it is one level deeper.
proc pair_of {x} {
  if {$x < $::centre_left} { return [expr {int($x / (2 * $::lane_width))}] }
  return [expr {2 + int(($x - $::centre_right) / (2 * $::lane_width))}]
}

# The banks are the schedule's one group, on taps of their own.
proc scheduled_on_tap {name} {
  foreach row [top_skew_schedule] {
    lassign $row group clock pattern branch
    if {$clock eq "core_clk" && $branch eq "tap" && [string match $pattern $name]} { return 1 }
  }
  return 0
}

set band_top [expr {$core_bottom + $lower_band_rows * $row_height}]
set core_net [[$block findBTerm core_clk] getNet]
set lane_pins {}
set bank_pins {}
set zone_pins {}
set gate_pins {}
foreach iterm [$core_net getITerms] {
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
    if {![scheduled_on_tap [$inst getName]]} { error "[$inst getName] has no tap row in the skew schedule" }
    if {![regexp {u_bank(\d+)} [$inst getName] -> bank]} { error "no bank index in [$inst getName]" }
    dict lappend bank_pins [expr {$bank / 2}] $iterm
  } elseif {[string match ICG* [$master getName]]} {
    dict lappend gate_pins [expr {$outside ? $side : "centre"}] $iterm
  } elseif {$outside} {
    set zone "lane[expr {$x < $centre_left ? int($x / $lane_width) : $lane_count / 2 + int(($x - $centre_right) / $lane_width)}]"
    if {$y > $band_top} { append zone _upper }
    dict lappend zone_pins $zone $iterm
  } else {
    dict lappend zone_pins "centre_$side" $iterm
  }
}

# CORE CLOCK TRUNK
# Three levels of buffers in the lower band, the same for every partition pair: the root at the port, one buffer for
# each half of the strip and one for the central region, then one at the middle of each partition pair and one for each
# half of the central region. The partition pins hang on the third level, since the partition's own tree follows. The
# top's flops and the banks hang on a fourth level of tap buffers, and the tree builder clocks the flops below them.
set core_port_x $die_centre
foreach bpin [[$block findBTerm core_clk] getBPins] {
  set box [$bpin getBBox]
  set core_port_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set root [trunk_buffer clkbuf_core_root $core_port_x $trunk_y $core_net]
set pair_width [expr {2 * $lane_width}]
set level_one [dict create \
  left [trunk_buffer clkbuf_core_left [expr {$pair_width}] $trunk_y $root] \
  centre [trunk_buffer clkbuf_core_centre $die_centre $trunk_y $root] \
  right [trunk_buffer clkbuf_core_right [expr {$centre_right + $pair_width}] $trunk_y $root]]
set level_two {}
for {set pair 0} {$pair < $lane_count / 2} {incr pair} {
  set x [expr {$pair < 2 ? ($pair + 0.5) * $pair_width : $centre_right + ($pair - 1.5) * $pair_width}]
  dict set level_two pair$pair [trunk_buffer clkbuf_core_pair$pair $x $trunk_y [dict get $level_one [expr {$pair < 2 ? "left" : "right"}]]]
}
foreach side {left right} {
  set x [expr {$side eq "left" ? ($centre_left + $die_centre) / 2 : ($die_centre + $centre_right) / 2}]
  dict set level_two centre_$side [trunk_buffer clkbuf_core_centre_$side $x $trunk_y [dict get $level_one centre]]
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
  } else {
    set parent [dict get $level_two $zone]
  }
  set tap [trunk_buffer clkbuf_core_tap_$zone $x $y $parent]
  move_sinks $iterms $tap
  lappend tap_nets [$tap getName]
  puts [format "Core tap %s: %d sinks, at %.1f %.1f" $zone [llength $iterms] $x $y]
}
dict for {pair iterms} $bank_pins {
  lassign [centroid $iterms] x y
  set tap [trunk_buffer clkbuf_core_banks$pair $x $y [dict get $level_two [expr {$pair < 2 ? "centre_left" : "centre_right"}]]]
  move_sinks $iterms $tap
  puts [format "Core bank tap %d: %d clock pins, at %.1f %.1f" $pair [llength $iterms] $x $y]
}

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
# The ring clock gets a plain tree. Nets behind clock gates are listed, or they would get no tree.
lappend tap_nets ring_clk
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

# INSERTION AND SKEW
report_top_clock_tree $reports/5_cts_tree_clock.tsv
report_clock_slack
report_hold_slack
report_lane_budgets
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_cts_tree_hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/5_cts_tree_setup.txt

# REPAIR
# Setup at the slow corner, hold at both.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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
