set lane_cell trg_lane
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir
set lef_file $abstract_dir/$lane_cell.lef
set source_file $abstract_dir/$lane_cell.source

# PARTITION DATABASE
# Take the furthest stage of the partition that exists, unless one is named.
set lane_def ""
if {[info exists ::env(LANE_DEF)]} {
  set lane_def $::env(LANE_DEF)
} else {
  foreach stage {6_final 5_route 4_cts 3_place 2_pdn 1_floorplan} {
    if {[file exists $::env(LANE_DIR)/$stage.def]} {
      set lane_def $::env(LANE_DIR)/$stage.def
      break
    }
  }
}

if {$lane_def ne ""} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  read_def $lane_def
  write_abstract_lef -bloat_occupied_layers $lef_file

  # TIMING VIEW
  # The view is written from the partition's constraints without their
  # driving cells, which would otherwise be counted into every arc.
  foreach lib $::env(LANE_LIB_FILES) {
    read_liberty $lib
  }
  set channel [open $::env(LANE_SDC)]
  set constraints [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*set_driving_cell}]
  close $channel
  set view_sdc $abstract_dir/$lane_cell.view.sdc
  set channel [open $view_sdc w]
  puts $channel [join $constraints "\n"]
  close $channel
  read_sdc $view_sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  write_timing_model -library_name ${lane_cell}_ss $abstract_dir/${lane_cell}_ss.lib
  set channel [open $source_file w]
  puts $channel "$lane_def [clock format [file mtime $lane_def] -format {%Y-%m-%d %H:%M:%S}]"
  close $channel
  puts "abstract of $lane_cell from $lane_def"
  exit
}

# OUTLINE ABSTRACT
# Before the partition has a floorplan only its planned outline is known. The
# abstract then has no signal pins, so it serves the floorplan and grid alone.
set width [expr {[info exists ::env(LANE_WIDTH)] ? $::env(LANE_WIDTH) : 56.16}]
set height [expr {[info exists ::env(LANE_HEIGHT)] ? $::env(LANE_HEIGHT) : 84.24}]
set strap_width 0.12
set strap_pitch 4.32                    ;# one VDD and one VSS strap each

set channel [open $lef_file w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $channel "MACRO $lane_cell\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $channel [format "  SIZE %.3f BY %.3f ;" $width $height]
foreach {net use offset} [list VDD POWER 1.08 VSS GROUND 1.272] {
  puts $channel "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  for {set x $offset} {$x + $strap_width < $width} {set x [expr {$x + $strap_pitch}]} {
    puts $channel [format "        RECT %.3f 0.540 %.3f %.3f ;" $x [expr {$x + $strap_width}] [expr {$height - 0.54}]]
  }
  puts $channel "    END\n  END $net"
}
puts $channel "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
  puts $channel [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;" $layer $width $height]
}
puts $channel "  END\nEND $lane_cell\n\nEND LIBRARY"
close $channel

set channel [open $source_file w]
puts $channel "outline $width x $height"
close $channel
puts "outline abstract of $lane_cell, $width x $height um"
