source [file dirname [info script]]/settings.tcl

read_top_lefs
read_db $results/1_floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.492
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 3.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 10.0 -offset 2.5
# M8 and M9 carry nothing but supply, so both rails run at the layers' widest strap and closest wide spacing. The M8
# straps are offset so that the partitions' lower and upper edges (4.59 and 85.05 um) fall into gaps: a strap across an
# edge stacked vias onto the pin row, where the partition's signals leave, and the router left 1,200 markers there.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.55
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANKS
# Their supply pins run along M4, so M5 straps cross them.
define_pdn_grid -name bank -macro -cells $bank_cell -voltage_domains CORE -halo 0
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.492
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# PARTITIONS
# Via stacks from the M8 straps to the partitions' M5 supply pins. A block's
# grid also clears the core straps below M8 over it, which leaves M6 and M7
# above the partitions to the top's signals. A stack as tall as the 2 um strap
# lands an M6 pad beyond the layer's 0.64 um maximum vertical width, so each
# stack takes four rows of cuts, which land a 0.288 um pad.
define_pdn_grid -name lane -macro -cells $lane_cell -voltage_domains CORE -halo 0
add_pdn_connect -grid lane -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

# PIN STRIPS
# The partitions' lower pins leave downwards on M5 through the pin strip. The
# grid is kept off M3 to M5 there by obstructions that stand only while it is
# built, so the band's M5 straps end in the strip's lowest row and no via stack
# stands above it. Straps that reached up to the pins forced a quarter of them
# to leave on M6, where their landings broke the spacing rules by the thousand.
# The obstruction starts half a row into the strip, so that the rail at the
# strip's lower edge keeps its vias; the rails above it have no straps, and the
# floorplan keeps cells out of the strip.
set pin_obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_cell} continue
  set box [$inst getBBox]
  set strip_bottom [expr {[$box yMin] - [ord::microns_to_dbu [expr {($pin_strip_rows - 0.5) * 0.27}]]}]
  foreach layer {M3 M4 M5} {
    lappend pin_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $strip_bottom [$box xMax] [$box yMin]]
  }
}

pdngen
foreach obstruction $pin_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# CHECKS
# Over the partitions M6 and M7 may hold via landings, never straps.
check_power_grid -net VDD
check_power_grid -net VSS
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_cell} {
    lappend lane_boxes [$inst getBBox]
  }
}
set straps_over 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M6 M7}} continue
      if {max([$box getDX], [$box getDY]) < [ord::microns_to_dbu 2.0]} continue
      foreach lane_box $lane_boxes {
        if {[$box xMax] > [$lane_box xMin] && [$box xMin] < [$lane_box xMax] && [$box yMax] > [$lane_box yMin] && [$box yMin] < [$lane_box yMax]} {
          incr straps_over
        }
      }
    }
  }
}
if {$straps_over > 0} {
  error "$straps_over supply straps on M6 or M7 over the partitions"
}

# PINS
# The pins of each interface lie over the logic that takes them: a lane's over its partition, the trigger and core
# clock at the lower edge centre, the ring at the ends, and each partition's scan chains below it. They are placed
# once the grid stands, and keep clear of every supply shape near the edge: the rightmost M5 strap's via stacks stand
# 36 nm inside the right edge, and a ring output there met their M4 landing.
proc constrain_pins {pattern region} {
  set names [lmap port [get_ports -quiet $pattern] {get_full_name $port}]
  if {[llength $names] > 0} {
    set_io_pin_constraint -pin_names $names -region $region
  }
}

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_ports }
}
if {$signal_ports > 0} {
  set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
  set middle [expr {$die_width / 2}]
  for {set index 0} {$index < $lane_count} {incr index} {
    set lane_box [[$block findInst u_lane$index] getBBox]
    set lane_left($index) [ord::dbu_to_microns [$lane_box xMin]]
    set lane_right($index) [ord::dbu_to_microns [$lane_box xMax]]
    constrain_pins lane${index}_* [format "top:%.3f-%.3f" [expr {$lane_left($index) + 1}] [expr {$lane_right($index) - 1}]]
  }
  set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  set band_top [ord::dbu_to_microns [[[$block findInst u_lane0] getBBox] yMin]]
  constrain_pins {trig_* core_clk core_rst_n} [format "bottom:%.3f-%.3f" [expr {$middle - 16}] [expr {$middle + 16}]]
  set band_pins [format "%.3f-%.3f" [expr {$core_bottom + 0.5}] [expr {$band_top - 0.5}]]
  constrain_pins {ring_in_* ring_clk ring_rst_n} left:$band_pins
  constrain_pins {ring_out_*} right:$band_pins

  # The top's own chains come first, then ten for each lane.
  set top_scan {scan_en}
  foreach port [get_ports -quiet {scan_in* scan_out*}] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]} $name -> chain
    if {$chain < $top_scan_chains} {
      lappend top_scan $name
    } else {
      lappend lane_scan([expr {($chain - $top_scan_chains) / $lane_scan_chains}]) $name
    }
  }
  set centre_left $lane_right([expr {$lane_count / 2 - 1}])
  set_io_pin_constraint -pin_names $top_scan -region [format "bottom:%.3f-%.3f" $centre_left [expr {$middle - 20}]]
  foreach index [array names lane_scan] {
    set_io_pin_constraint -pin_names $lane_scan($index) \
      -region [format "bottom:%.3f-%.3f" [expr {$lane_left($index) + 1}] [expr {$lane_right($index) - 1}]]
  }

  set excluded [supply_pin_exclusions M4 M5 $::env(PIN_SUPPLY_REACH) $::env(PIN_CLEARANCE) 0.024]
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0.5 -min_distance 0.096 {*}$excluded
  check_pin_clearance $::env(PIN_CLEARANCE)
}

# BUMPS
# Two rows, 50 um apart about the die's centre line. Along a row the sites
# alternate VDD and VSS every 25 um, and the second row starts with the other
# rail, so each rail sits on a staggered 50 um grid. A bump feeds each M9 strap
# of its rail that lies whole under its pad, along the pad's height, at points
# one strap width apart, which the IR check takes as boxes of that width.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set step [expr {$bump_pitch / 2}]
set columns [expr {int(($die_width - $bump_pad) / $step) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $step) / 2}]
set row_y [list [expr {$die_height / 2 - $step}] [expr {$die_height / 2 + $step}]]

foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
      }
    }
  }
  set feeds($net) {}
}

# Each strap under a pad of its rail is also a supply pin of the die over the pad's height, so that the GDS carries
# the pins and labels that the abstract gives the chip.
foreach net {VDD VSS} {
  if {[$block findBTerm $net] eq "NULL"} { error "no $net port on [$block getName]" }
}
set supply_pins 0
set sites [open $results/bumps.csv w]
puts $sites "net,x_um,y_um"
foreach y $row_y row {0 1} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $step}]
    puts $sites [format "%s,%.3f,%.3f" $net $x $y]
    set fed 0
    foreach strap $straps($net) {
      lassign $strap x_min y_min x_max y_max
      if {$x_min < $x - $bump_pad / 2 || $x_max > $x + $bump_pad / 2} continue
      if {$y >= $y_min && $y <= $y_max} {
        set pin [odb::dbBPin_create [$block findBTerm $net]]
        odb::dbBox_create $pin [$tech findLayer M9] [ord::microns_to_dbu $x_min] \
          [ord::microns_to_dbu [expr {max($y - $bump_pad / 2, $y_min)}]] [ord::microns_to_dbu $x_max] \
          [ord::microns_to_dbu [expr {min($y + $bump_pad / 2, $y_max)}]]
        $pin setPlacementStatus FIRM
        incr supply_pins
      }
      set width [expr {$x_max - $x_min}]
      set centre [expr {($x_min + $x_max) / 2}]
      set points [expr {int($bump_pad / $width)}]
      for {set point 0} {$point < $points} {incr point} {
        set point_y [expr {$y - $bump_pad / 2 + ($point + 0.5) * $width}]
        if {$point_y < $y_min || $point_y > $y_max} continue
        lappend feeds($net) [format {["M9", %.3f, %.3f]} $centre $point_y]
        incr fed
      }
    }
    if {$fed == 0} {
      error [format "no %s strap under the bump at %.3f %.3f" $net $x $y]
    }
  }
}
close $sites

set sources [open $results/power_sources.toml w]
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[[join $feeds($net) ", "]\]"
}
close $sources
puts "bumps: [expr {2 * $columns}] sites, feed points VDD [llength $feeds(VDD)], VSS [llength $feeds(VSS)], $supply_pins supply pins on M9"

# PARTITION FEED POINTS
# The partition's own IR run is fed where the stacks from the M8 straps land on its M5 supply pins, so that the drop
# along those pins is counted at one level alone. The stacks over the first partition give the points, in the
# partition's coordinates.
set lane [$block findInst u_lane0]
lassign [$lane getLocation] lane_x lane_y
set lane_box [$lane getBBox]
set lane_feeds [open $results/lane_power_sources.toml w]
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M5"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < [$lane_box xMin] || $x > [$lane_box xMax] || $y < [$lane_box yMin] || $y > [$lane_box yMax]} continue
      lappend points [format {["M5", %.3f, %.3f]} [ord::dbu_to_microns [expr {$x - $lane_x}]] \
        [ord::dbu_to_microns [expr {$y - $lane_y}]]]
    }
  }
  if {[llength $points] == 0} { error "no via stack of $net over u_lane0" }
  puts $lane_feeds "sources.$net = \[[join [lsort -unique -dictionary $points] ", "]\]"
  puts "partition feed points $net: [llength [lsort -unique $points]]"
}
close $lane_feeds

$block setDefUnits 1000
save_stage 2_pdn
