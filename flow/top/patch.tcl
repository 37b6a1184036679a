source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/budgets.tcl
source [file dirname [info script]]/clocks.tcl
source flow/spares.tcl
load_corners 6_final
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock $::env(MIN_CLOCK_LAYER)-M7
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# METAL-ONLY PATCH
# The patch uses spare cells and moves input pins between nets. No cell is added, removed, moved or resized, so the
# base layers stay as they are. A spare line takes the nearest unused spare cell of a function to an instance, frees
# its inputs from the tie cells and drives a new net. A move line takes an input pin from the net that the base
# gives it to another net; a pin that is not on its listed net stops the stage, since the patch was written against
# the base's netlist.
set spares_used {}
set moves {}
set channel [open $::env(PATCH_FILE)]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch -- [lindex $line 0] {
    spare { if {[llength $line] < 5} { error "patch: cannot read '$line'" } }
    move { if {[llength $line] != 5} { error "patch: cannot read '$line'" } }
    default { error "patch: cannot read '$line'" }
  }
  lappend moves $line
}
close $channel
if {![llength $moves]} { error "patch: $::env(PATCH_FILE) holds no change" }

proc path_report {label pins} {
  foreach pin $pins {
    foreach delay {max min} {
      set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1]
      foreach path $paths {
        puts [format "Patch: %s %s through %s: slack %.1f ps, endpoint %s" $label $delay $pin \
          [expr {[get_property $path slack] * 1.0}] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nearest spare of a function that the patch has not used yet, by distance along x plus y.
proc nearest_spare {function near} {
  lassign [centre_of $near] x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_(\\w+)_${function}_\\d+\$" [$inst getName]]} continue
    if {[$inst getName] in $::spares_used} continue
    lassign [centre_of $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "patch: no spare $function left" }
  return [list $best [ord::dbu_to_microns $best_distance]]
}

# Changed paths before the patch, on the base's own extraction.
read_spef_and_constraints $results/6_final.spef
set patched_pins {}
foreach change $moves {
  if {[lindex $change 0] eq "move"} { lappend patched_pins [lindex $change 1]/[lindex $change 2] }
}
path_report before [lsort -unique $patched_pins]

set touched {}
foreach change $moves {
  if {[lindex $change 0] eq "spare"} {
    lassign $change - function near_name output_name
    set near [$block findInst $near_name]
    if {$near eq "NULL"} { error "patch: no instance $near_name" }
    lassign [nearest_spare $function $near] spare distance
    lappend spares_used [$spare getName]
    $spare setDoNotTouch 0
    set output_net [odb::dbNet_create $block $output_name]
    if {$output_net eq "NULL"} { error "patch: cannot make net $output_name" }
    foreach iterm [$spare getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} { error "patch: spare [$spare getName] already drives [$net getName]" }
        $iterm connect $output_net
        continue
      }
      if {$net ne "NULL"} {
        dict set touched [$net getName] $net
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
      }
    }
    foreach pin [lrange $change 4 end] {
      lassign [split $pin =] pin_name net_name
      set iterm [$spare findITerm $pin_name]
      set net [$block findNet $net_name]
      if {$iterm eq "NULL" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        error "patch: cannot join [$spare getName]/$pin_name to $net_name"
      }
      $iterm connect $net
      dict set touched $net_name $net
    }
    foreach iterm [$spare getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        error "patch: [$spare getName]/[[$iterm getMTerm] getName] is left open"
      }
    }
    $spare setDoNotTouch 1
    dict set touched $output_name $output_net
    puts [format "Patch: spare %s (%s) drives %s, %.1f um from %s" [$spare getName] [[$spare getMaster] getName] \
      $output_name $distance $near_name]
    continue
  }
  lassign $change - inst_name pin_name old_name new_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "patch: no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} { error "patch: $inst_name has no input pin $pin_name" }
  set old_net [$iterm getNet]
  if {$old_net eq "NULL" || [$old_net getName] ne $old_name} {
    error "patch: $inst_name/$pin_name is not on $old_name"
  }
  set new_net [$block findNet $new_name]
  if {$new_net eq "NULL" || [$new_net getFirstOutput] eq "NULL"} { error "patch: no driven net $new_name" }
  $iterm disconnect
  $iterm connect $new_net
  dict set touched $old_name $old_net
  dict set touched $new_name $new_net
  puts "Patch: $inst_name/$pin_name moved from $old_name to $new_name"
}

# A net left without loads keeps its driver, whose inputs stay on their driven nets.
dict for {name net} $touched {
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads == 0} { puts "Patch: $name has no load left" }
}

# ROUTING
# Only the nets whose pins changed lose their wires. The router's incremental mode routes them and leaves every other
# net's wires as they are unless they break a rule against the new ones. The patch's guides keep to the lowest
# layers, so that fewer masks change. The detailed router keeps the base's top layer, since with a lower one it routes
# every net above it anew.
set_routing_layers -signal M2-$::env(PATCH_TOP_LAYER)
global_route -start_incremental
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $reports/7_patch_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "Patch: [dict size $touched] nets routed again"

drt::check_drc -output_file $reports/7_patch_drc.rpt
set channel [open $reports/7_patch_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "Routing check: $markers markers"

$block setDefUnits 1000
save_stage 7_patch
write_verilog $results/7_patch.v

# TIMING
extract_for_timing $results/7_patch.spef
path_report after [lsort -unique $patched_pins]
report_top_clock_tree $reports/7_patch_clock.tsv
report_clock_slack
report_hold_slack
report_port_slack
report_lane_budgets
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/7_patch_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/7_patch_hold.txt
if {[report_spares $spare_reach]} { error "registers beyond the spares' reach" }
if {$markers} { error "$markers routing markers left, see $reports/7_patch_drc.rpt" }
