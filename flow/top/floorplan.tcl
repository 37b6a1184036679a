source [file dirname [info script]]/settings.tcl
source flow/scan.tcl

read_top_lefs

# DESIGN
# Without the top's netlist the floorplan is built from its blocks alone: the
# eight partitions and the eight banks, so that outline and grid can be checked.
set db [ord::get_db]
set netlist_read [file exists $::env(NETLIST)]
if {$netlist_read} {
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
  read_constraints
} else {
  puts "no netlist at $::env(NETLIST): floorplan of the blocks alone"
  set block [odb::dbBlock_create [odb::dbChip_create $db] bongo_trg]
  for {set index 0} {$index < $lane_count} {incr index} {
    odb::dbInst_create $block [$db findMaster $lane_cell] u_lane$index
    odb::dbInst_create $block [$db findMaster $bank_cell] u_bank$index
  }
}
set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Instances of one master, ordered by the first number in their names.
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      if {![regexp {(\d+)} [$inst getName] -> index]} {
        error "no index in the name of [$inst getName]"
      }
      lappend found [list [scan $index %d] $inst]
    }
  }
  set found [lsort -integer -index 0 $found]
  if {[llength $found] != $::lane_count || [lsort -unique -integer [lmap entry $found {lindex $entry 0}]] ne [lmap entry $found {lindex $entry 0}]} {
    error "expected $::lane_count instances of $master_name with distinct indices, found [llength $found]"
  }
  return $found
}

# DIE
set lane_master [$db findMaster $lane_cell]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set row_height [um [$site getHeight]]
  }
}
set lower_band [expr {$lower_band_rows * $row_height}]
set upper_band [expr {$upper_band_rows * $row_height}]
set core_height [expr {$lower_band + $lane_height + $upper_band}]
set edge_margin [expr {$edge_margin_rows * $row_height}]
set die_height [expr {$core_height + 2 * $edge_margin}]

# The central region takes what the aspect ratio leaves beside the partitions,
# in whole steps.
set centre_width [expr {round(($die_aspect * $die_height - $lane_count * $lane_width) / $centre_step) * $centre_step}]
set die_width [expr {$lane_count * $lane_width + $centre_width}]
set core_bottom $edge_margin
set core_top [expr {$edge_margin + $core_height}]
set centre_left [expr {$lane_count / 2 * $lane_width}]
set centre_right [expr {$centre_left + $centre_width}]
puts [format "die %.3f x %.3f um (aspect %.4f), core %.3f um high, partitions %.3f x %.3f um, central region %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_height $lane_width $lane_height $centre_width]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_bottom $die_width $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SCAN FLOPS
if {$netlist_read} {
  swap_scan_flops
}

# PARTITIONS
# Lanes 0-3 left of the central region, 4-7 right of it, abutted, all R0.
proc lane_left {index} {
  expr {$index * $::lane_width + ($index >= $::lane_count / 2 ? $::centre_width : 0)}
}

foreach entry [instances_of $lane_cell] {
  lassign $entry index inst
  place_macro -macro_name [$inst getName] -location [list [lane_left $index] [expr {$core_bottom + $lower_band}]] -orientation R0 -exact
}

# BANKS
# Each group is a pair of rows. In a row the MY bank turns its pins right and
# the R0 bank keeps them left, so both face the channel between them. Banks 0-3
# take the left group, 4-7 the right, and the trigger logic lies between.
set bank_master [$db findMaster $bank_cell]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set group_width [expr {2 * $bank_width + $bank_channel}]

# The pins are put on M4 tracks and half an M5 pitch off the M5 tracks, so a
# bank moves by up to one and a half track pitches towards the channel, and by
# up to half an M4 pitch upright. With a pin right on an M5 track, the router
# dropped its via onto the pin, and the via's M4 enclosure came within spacing
# of the bank's own obstruction and supply pins at nearly every pin. Half a
# pitch off, the nearest track on the channel side takes the via outside the
# bank.
set m5_grid [$block findTrackGrid [[$db getTech] findLayer M5]]
set m5_origin [um [lindex [$m5_grid getGridX] 0]]
set m5_pitch [um [expr {[lindex [$m5_grid getGridX] 1] - [lindex [$m5_grid getGridX] 0]}]]
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_origin [um [lindex [$m4_grid getGridY] 0]]
set m4_pitch [um [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]]
set pin_box [[lindex [[lindex [$bank_master getMTerms] 0] getMPins] 0] getBBox]
set pin_offset [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_offset_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

proc on_row_track {y} {
  global m4_origin m4_pitch pin_offset_y
  set steps [expr {round(($y + $pin_offset_y - $m4_origin) / $m4_pitch)}]
  return [expr {$m4_origin + $steps * $m4_pitch - $pin_offset_y}]
}

# The two rows of banks split the partition height into three equal gaps, so
# the bands stay free for the trunks and repeaters that run along the strip.
set bank_gap_y [expr {($lane_height - 2 * $bank_height) / 3}]
set row_y [list \
  [on_row_track [expr {$core_bottom + $lower_band + $bank_gap_y}]] \
  [on_row_track [expr {$core_top - $upper_band - $bank_gap_y - $bank_height}]]]

proc on_track {x orient direction} {
  global m5_origin m5_pitch pin_offset bank_width
  set pin_x [expr {$orient eq "MY" ? $x + $bank_width - $pin_offset : $x + $pin_offset}]
  set steps [expr {($pin_x - $m5_origin) / $m5_pitch}]
  set steps [expr {$direction > 0 ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  set off_track [expr {$orient eq "MY" ? $m5_pitch / 2 : -$m5_pitch / 2}]
  return [expr {$x + $m5_origin + $steps * $m5_pitch - $pin_x + $off_track}]
}

foreach entry [instances_of $bank_cell] {
  lassign $entry index inst
  set group_left [expr {$index < $lane_count / 2 ? $centre_left : $centre_right - $group_width}]
  set y [lindex $row_y [expr {($index % 4) / 2}]]
  if {$index % 2 == 0} {
    set x [on_track $group_left MY 1]
    set orient MY
  } else {
    set x [on_track [expr {$group_left + $bank_width + $bank_channel}] R0 [expr {$index < $lane_count / 2 ? 1 : -1}]]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# BLOCK CHECKS
# Every bank stands in the central region in R0 or MY with its pins towards
# its pair's channel, and no channel between banks is wider than 10 um.
set failures {}
foreach entry [instances_of $bank_cell] {
  lassign $entry index inst
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    lappend failures "[$inst getName] in $orient"
  }
  if {[um [$box xMin]] < $centre_left - 1e-3 || [um [$box xMax]] > $centre_right + 1e-3} {
    lappend failures "[$inst getName] outside the central region"
  }
  set pins_x [expr {$orient eq "MY" ? [um [$box xMax]] : [um [$box xMin]]}]
  set bank_box($index) [list [um [$box xMin]] [um [$box xMax]] $pins_x]
}
for {set index 0} {$index < $lane_count} {incr index 2} {
  lassign $bank_box($index) left_min left_max left_pins
  lassign $bank_box([expr {$index + 1}]) right_min right_max right_pins
  set channel [expr {$right_min - $left_max}]
  puts [format "channel of banks %d and %d: %.3f um" $index [expr {$index + 1}] $channel]
  if {$left_pins != $left_max || $right_pins != $right_min} {
    lappend failures "banks $index and [expr {$index + 1}] do not face their channel"
  }
  if {$channel > 10} {
    lappend failures "channel of banks $index and [expr {$index + 1}] is [format %.3f $channel] um"
  }
}
foreach entry [instances_of $lane_cell] {
  lassign $entry index inst
  if {[$inst getOrient] ne "R0"} {
    lappend failures "[$inst getName] in [$inst getOrient]"
  }
}
if {[llength $failures] > 0} {
  error "floorplan: [join $failures {, }]"
}

# ROWS AND TAPS
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $row_halo -halo_width_y $row_height

# KEEP-OUTS
# The upper band over the partitions is left to the lane port buffers. Logic
# that joins the partitions' lower pins was placed there when the lower band
# looked full to the placer, two partition heights of wire away, so global
# placement may not use it. The blockages are soft: port buffers and repair
# may still be legalized into it.
foreach entry [instances_of $lane_cell] {
  set box [[lindex $entry 1] getBBox]
  set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [ord::microns_to_dbu $core_top]]
  $blockage setSoft
}

# The rows of the lower band right under each partition are kept clear for
# the escapes of its lower pins (234 a partition), which leave downwards on M5.
# With top cells up to the tap halo, the global routes at these pins asked for
# 125% of what detailed routing fills. The blockage is hard, because the grid
# leaves the rails inside the strip without straps (see the grid step), and
# port buffers legalized into it dropped by over half the supply.
# The taps and end caps that the tap step put into the strip go too, since a
# hard blockage may cover no cell.
foreach entry [instances_of $lane_cell] {
  set box [[lindex $entry 1] getBBox]
  set strip_bottom [expr {[$box yMin] - [ord::microns_to_dbu [expr {$pin_strip_rows * $row_height}]]}]
  odb::dbBlockage_create $block [$box xMin] $strip_bottom [$box xMax] [$box yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > $strip_bottom && [$cell yMin] < [$box yMin]} {
      odb::dbInst_destroy $inst
    }
  }
}

# Every wire from the partitions' lower pins into the centre passes under the
# outer bank columns, and the global routes there asked for up to 129% of what
# detailed routing fills, with the 449 markers of the routed top around these
# two corners. Soft blockages keep global placement out of each corner, from
# 4 um outside the central region to 10 um inside it and up to 4 um over the
# lower banks' edge, so that the wires get the tracks that pin access took.
set lower_bank_bottom [lindex $row_y 0]
foreach {left right} [list [expr {$centre_left - 4}] [expr {$centre_left + 10}] \
    [expr {$centre_right - 10}] [expr {$centre_right + 4}]] {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $core_bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$lower_bank_bottom + 4}]]]
  $blockage setSoft
}

# COMBINE CHAIN
# The CRC shares are combined in the lower band on their way to the centre,
# one partition a cycle. Each hop's registers and the logic in front of them
# are held to the band under the partition where their shares join. Left free,
# the placer drew the registers into the centre, so that half the strip's wire
# landed in one cycle, and held alone they had their XOR gates placed in the
# upper band. The database keeps the escapes of the netlist's names, so they
# are dropped before matching.
set hop_bands {
  1 u_crc_check.left_q  0
  2 u_crc_check.left_q  1
  3 u_crc_check.left_q  2
  4 u_crc_check.right_q 2
  5 u_crc_check.right_q 1
  6 u_crc_check.right_q 0
}
set hop_width 64

# The logic in front of some input pins, up to registers, blocks and ports.
proc fanin_cone {iterms} {
  set cone {}
  set seen [dict create]
  set pending $iterms
  while {[llength $pending]} {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set driver [$other getInst]
      set master [$driver getMaster]
      if {[dict exists $seen [$driver getName]] || [$master isSequential] || [$master getType] ne "CORE"} continue
      dict set seen [$driver getName] 1
      lappend cone $driver
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} { lappend pending $input }
      }
    }
  }
  return $cone
}

if {$netlist_read} {
  foreach {index register hop} $hop_bands {
    set region [odb::dbRegion_create $block band_lane$index]
    $region setRegionType INCLUSIVE
    set left [lane_left $index]
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $core_bottom] \
      [ord::microns_to_dbu [expr {$left + $lane_width}]] [ord::microns_to_dbu [expr {$core_bottom + $lower_band}]]
    set group [odb::dbGroup_create $region band_lane$index]
    set count 0
    set gates 0
    set prefix "$register\["
    foreach inst [$block getInsts] {
      set name [string map {\\ ""} [$inst getName]]
      if {[string first $prefix $name] != 0 || [scan [string range $name [string length $prefix] end] %d bit] != 1 \
          || $bit / $hop_width != $hop} continue
      $group addInst $inst
      incr count
      foreach gate [fanin_cone [list [$inst findITerm D]]] {
        if {[$gate getGroup] eq "NULL"} {
          $group addInst $gate
          incr gates
        }
      }
    }
    if {$count != $hop_width} {
      error "band group under lane $index: $count registers of $register hop $hop, expected $hop_width"
    }
    puts "band group under lane $index: $count registers, $gates gates"
  }
}

# READ STROBE
# The AND of the eight readable flags returns to every partition in the same
# cycle, so it stands in the lower band at the middle of the die, where the
# way out to the furthest partition and back is shortest.
set strobe_half_width 8.0
if {$netlist_read} {
  set middle [expr {$die_width / 2}]
  set region [odb::dbRegion_create $block read_strobe]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu [expr {$middle - $strobe_half_width}]] [ord::microns_to_dbu $core_bottom] \
    [ord::microns_to_dbu [expr {$middle + $strobe_half_width}]] [ord::microns_to_dbu [expr {$core_bottom + $lower_band}]]
  set group [odb::dbGroup_create $region read_strobe]
  set read_pins {}
  foreach entry [instances_of $lane_cell] {
    lappend read_pins [[lindex $entry 1] findITerm dsk_read]
  }
  set strobe_gates [fanin_cone $read_pins]
  if {[llength $strobe_gates] == 0} { error "read strobe: no logic in front of the partitions' dsk_read" }
  # The top's own registers in front of the AND (the registered RUN mode) join it.
  set strobe_registers {}
  foreach gate $strobe_gates {
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach other [[$iterm getNet] getITerms] {
        set driver [$other getInst]
        if {[$other isOutputSignal] && [[$driver getMaster] getType] eq "CORE" && [[$driver getMaster] isSequential] \
            && [$driver getGroup] eq "NULL" \
            && [lsearch -exact $strobe_registers $driver] < 0} {
          lappend strobe_registers $driver
        }
      }
    }
  }
  foreach inst [concat $strobe_gates $strobe_registers] {
    $group addInst $inst
  }
  puts "read strobe group: [llength $strobe_gates] gates, [llength $strobe_registers] registers"
}

# UTILIZATION
# Top cells and banks over the core less the partition footprints; taps and
# end caps are left out.
set free_area [expr {$die_width * $core_height - $lane_count * $lane_width * $lane_height}]
set bank_area [expr {$lane_count * $bank_width * $bank_height}]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cell_count
  }
}
puts [format "utilization %.1f%%: %d cells %.0f um2, banks %.0f um2, over %.0f um2 outside the partitions" \
  [expr {100 * ($cell_area + $bank_area) / $free_area}] $cell_count $cell_area $bank_area $free_area]

$block setDefUnits 1000
save_stage 1_floorplan
