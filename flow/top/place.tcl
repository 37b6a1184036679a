source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/budgets.tcl
source flow/scan.tcl
source flow/spares.tcl

read_top_lefs
read_libraries
read_db $results/2_pdn.odb
read_constraints
set_routing_layers -signal M2-M7
set block [ord::get_db_block]

# The kit gives M8 and M9 no resistance; these are its extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# SYNDROME COMBINE
# Each syndrome bit is one balanced XOR over the eight partitions, from their lower pins to u_fec_locate's s0_q and
# s1_q in the central region. The band under partitions 1 to 6 holds the CRC hops' regions, which keep every other cell
# out, and the lower corners of the central region are blocked, so the placer put gates that join partitions 4 to 7
# up to 40 um above the band in the central region, and the wires from partitions 6 and 7 ran up to them and back
# down. Each gate whose inputs all come from partitions on one side of the central region joins the band group under
# the partition nearest the centre among them (under partition 1 for partitions 0 and 1, under 6 for 6 and 7), so
# each side's part of the tree runs along the band towards the centre. Gates that join both sides stay free, near
# the registers.
proc combine_lanes {} {
  set block [ord::get_db_block]
  set lanes {}
  set pending {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_cell} continue
    if {![regexp {u_lane(\d+)} [$inst getName] -> lane]} { error "syndrome combine: no lane index in [$inst getName]" }
    foreach iterm [$inst getITerms] {
      if {[string match synd_s* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pending [list [$iterm getNet] $lane]
      }
    }
  }
  # The partitions each gate is reached from, through gates up to the first register.
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net lane
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$master isSequential]} continue
      set name [$inst getName]
      if {[dict exists $lanes $name] && $lane in [dict get $lanes $name]} continue
      dict lappend lanes $name $lane
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [list [$output getNet] $lane] }
      }
    }
  }
  return $lanes
}
set combine_joined {}
dict for {name lanes} [combine_lanes] {
  set lanes [lsort -integer -unique $lanes]
  if {[llength $lanes] < 2} continue
  if {[lindex $lanes end] < $lane_count / 2} {
    set band [expr {max(1, [lindex $lanes end])}]
  } elseif {[lindex $lanes 0] >= $lane_count / 2} {
    set band [expr {min($lane_count - 2, [lindex $lanes 0])}]
  } else {
    continue
  }
  set inst [$block findInst $name]
  if {[$inst getGroup] ne "NULL"} continue
  set group [$block findGroup band_lane$band]
  if {$group eq "NULL"} { error "syndrome combine: no band group under partition $band" }
  $group addInst $inst
  dict incr combine_joined band_lane$band
}
if {![dict size $combine_joined]} { error "syndrome combine: no gate joins partitions of one side" }
puts "Syndrome combine: [join [lmap {group count} $combine_joined { format "%s %d" $group $count }] {, }] gates"

# FIRST PLACEMENT
set density [expr {[info exists ::env(TOP_PLACE_DENSITY)] ? $::env(TOP_PLACE_DENSITY) : 0.70}]
global_placement -density $density

# SCAN CHAINS
# The top's core domain takes the first chains and its ring domain the rest of
# its own, at most 400 flops a chain.
set chain_limit 400
set core_chains {}
set ring_chains {}
for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
  lappend [expr {$chain < $top_core_chains ? "core_chains" : "ring_chains"}] $chain
}
stitch_scan_chains [list core_clk $core_chains ring_clk $ring_chains] $chain_limit

# SCAN PINS
# The top's chains also run through the lower band under the partitions, so
# each of their ports moves to the lower edge under the flop that it meets,
# onto the nearest M5 track at least two tracks from any other pin.
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
set m5_tracks [$m5_grid getGridX]
set m5_pitch [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
set taken {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == [[$block getDieArea] yMin]} { lappend taken [expr {([$box xMin] + [$box xMax]) / 2}] }
  }
}

proc free_track {x} {
  global m5_tracks m5_pitch taken
  set first [lindex $m5_tracks 0]
  set index [expr {round(($x - $first) / double($m5_pitch))}]
  for {set step 0} {$step < 2000} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step}]] {
      set track [expr {$first + $candidate * $m5_pitch}]
      if {$candidate < 0 || $candidate >= [llength $m5_tracks]} continue
      set clear 1
      foreach other $taken {
        if {abs($other - $track) < 2 * $m5_pitch} { set clear 0; break }
      }
      if {$clear} { return $track }
    }
  }
  error "scan pins: no free M5 track near [ord::dbu_to_microns $x] um"
}

for {set chain 0} {$chain < $top_scan_chains} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$block findBTerm $port]
    set flop ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} { set flop [$iterm getInst] }
    }
    if {$flop eq ""} { error "scan pins: $port meets no flip-flop" }
    set old [[lindex [$bterm getBPins] 0] getBBox]
    set taken [lsearch -all -inline -not -exact $taken [expr {([$old xMin] + [$old xMax]) / 2}]]
    lassign [$flop getLocation] x y
    set track [free_track $x]
    lappend taken $track
    place_pin -pin_name $port -layer M5 -location [list [ord::dbu_to_microns $track] [ord::dbu_to_microns [expr {([$old yMin] + [$old yMax]) / 2}]]] \
      -pin_size [list [ord::dbu_to_microns [$old dx]] [ord::dbu_to_microns [$old dy]]]
  }
}

# PLACEMENT
# Timing-driven placement repairs the netlist on its way and would keep what it adds below the overflow given here.
# None of it is kept: those passes buffer for wires that are not yet placed, and the design repair after placement
# buffers what the wires still need, so that the top's placed utilization stays within the specification's target.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density
estimate_parasitics -placement
# The repair after placement keeps the flip-flops at the drive strength that synthesis gave them and buffers their
# loads instead: a larger scan flip-flop draws more power on every clock edge, through its own clock pin and the tree
# that drives it, while a buffer draws power only when its data toggles. The later stages' repairs may still size
# flip-flops up, which the top's timing needs.
set_dont_use {SDFHx2_* SDFHx3_* SDFHx4_*}
buffer_ports
set port_buffers [hold_port_buffers]
repair_design
hold_lane_budgets
repair_timing -setup
release_lane_budgets
release_port_buffers $port_buffers

# SPARE CELLS
# One cluster under the middle of each partition in the lower band, two rows below the pin strip and clear of the
# trunks' rows, one over it in the upper band, where placement leaves some bank write data registers, and the grid of
# the settings over the central region, and one beside each late decode of the settings. Their flip-flops take the core or the ring
# clock, and the clusters under partitions 1 to 6 join the band's group there. They come after the repair, so that
# it works as without them. Created ahead of it in the first placement of run 26, they led it to add 36 um2 more,
# and the placed utilization came to 54.39%.
set core [$block getCoreArea]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set band_y [expr {[ord::dbu_to_microns [$core yMin]] + ($lower_band_rows - $pin_strip_rows - 3) * $row_height}]
set die_centre [expr {[[$block getDieArea] xMax] / 2}]
set centre_left [[$block getDieArea] xMin]
set centre_right [[$block getDieArea] xMax]
set spare_plan {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_cell} continue
  regexp {(\d+)} [$inst getName] -> lane
  set box [$inst getBBox]
  lappend spare_plan b$lane [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $band_y
  lappend spare_plan t$lane [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [expr {[ord::dbu_to_microns [$box yMax]] + ($upper_band_rows - 4) * $row_height}]
  if {[$box xMax] <= $die_centre} {
    set centre_left [expr {max($centre_left, [$box xMax])}]
  } else {
    set centre_right [expr {min($centre_right, [$box xMin])}]
  }
}
for {set row 0} {$row < $spare_centre_rows} {incr row} {
  for {set column 0} {$column < $spare_centre_columns} {incr column} {
    lappend spare_plan r${row}c$column \
      [ord::dbu_to_microns [expr {$centre_left + ($column * 2 + 1) * ($centre_right - $centre_left) / (2 * $spare_centre_columns)}]] \
      [ord::dbu_to_microns [expr {[$core yMin] + ($row * 2 + 1) * [$core dy] / (2 * $spare_centre_rows)}]]
  }
}
foreach {group patterns} $spare_decode_groups {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  if {![llength $xs]} { error "spare decode group $group: no register matches $patterns" }
  lappend spare_plan $group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  puts [format "Spares: decode group %s, %d registers, cluster at %.1f %.1f" $group [llength $xs] \
    [lindex $spare_plan end-1] [lindex $spare_plan end]]
}
place_spares $spare_plan {core_clk ring_clk}

# LEGALIZATION
global_connect
join_region_groups
detailed_placement
check_placement -verbose
report_spares $spare_reach
$block setDefUnits 1000
save_stage 3_place
write_verilog $results/3_place.v

# UTILIZATION
# Top cells and banks over the core less the partition footprints, as in the
# floorplan; taps and end caps are left out.
set free_area [expr {[[$block getCoreArea] area] / pow([$block getDbUnitsPerMicron], 2)}]
set cell_area 0.0
set cell_count 0
set bank_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch -- [$master getName] {
    trg_lane {
      set free_area [expr {$free_area - $area}]
    }
    fakeregfile_128x64 {
      set bank_area [expr {$bank_area + $area}]
    }
    default {
      if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
      }
    }
  }
}
puts [format "utilization %.1f%%: %d cells %.0f um2, banks %.0f um2, over %.0f um2 outside the partitions" \
  [expr {100 * ($cell_area + $bank_area) / $free_area}] $cell_count $cell_area $bank_area $free_area]

# CONGESTION
# A global route that may overflow gives the overflow estimate; its wires are
# not kept.
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt

# TIMING
estimate_parasitics -placement
report_clock_slack
report_lane_budgets
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.txt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $reports/3_place_ends.txt
report_design_area
