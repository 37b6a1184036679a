# A partition pin's arrival counts with the partition's own mean tree below it, from its clock report.
set below {}
set channel [open $::env(LANE_DIR)/reports/6_final_clock.tsv]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] corner clock register latency
  dict lappend below "$corner $clock" $latency
}
close $channel
dict for {key values} $below {
  dict set below $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Rows of the top's skew schedule: group, clock, instance pattern, branch.
proc top_skew_schedule {} {
  set rows {}
  set channel [open flow/top/skew_schedule.txt]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend rows [lmap field [lrange [split $line |] 0 3] { string trim $field }]
  }
  close $channel
  return $rows
}

# Tree buffers of the trunk and its subtrees, and the delay buffers that balance its leaves.
set delay_cell BUFx4_ASAP7_75t_L
set delay_unit 22.0                     ;# ps that one delay buffer adds at SS, about

proc clock_cell {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] || [string match clkdelay* [$inst getName]]}]
}

# The register clock pins that a net reaches through tree buffers, delay chains and clock gates.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set output [$inst findITerm GCLK]
    } elseif {[clock_cell $inst]} {
      set output [$inst findITerm Y]
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    if {[$output getNet] ne "NULL"} { lappend sinks {*}[clock_sinks [$output getNet]] }
  }
  return $sinks
}

proc pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Arrival at every clock pin of each clock and corner, written one line a pin, and summed up by kind: the top's
# registers, the banks, and the partitions with their own mean tree added.
proc report_top_clock_tree {file} {
  global below lane_cell bank_cell
  set channel [open $file w]
  puts $channel "corner\tclock\tkind\tpin\tlatency_ps"
  puts "Clock tree (ps): clock, corner, kind, pins, earliest, mean, latest"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set lane_clock [expr {[string match lane*_clk $name] ? "lane_clk" : $name}]
    set pins {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[string match ICG* $ref]} continue
      if {$ref eq $lane_cell} {
        if {[get_property $pin lib_pin_name] ne $lane_clock} continue
        lappend pins partition $pin
      } elseif {$ref eq $bank_cell} {
        lappend pins bank $pin
      } else {
        lappend pins register $pin
      }
    }
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
      set times {}
      set pin_times {}
      foreach {kind pin} $pins {
        set time [pin_arrival $pin $name $corner]
        if {$kind eq "partition"} {
          set time [expr {$time + [dict get $below "$corner $lane_clock"]}]
        }
        dict lappend times $kind $time
        lappend pin_times $pin $time
        puts $channel [format "%s\t%s\t%s\t%s\t%.2f" $corner $name $kind [get_full_name $pin] $time]
      }
      # The skew is taken over registers and partitions, the banks' scheduled offset apart.
      set balanced {}
      dict for {kind values} $times {
        puts [format "  %-10s %-6s %-9s %5d %7.1f %7.1f %7.1f" $name $corner $kind [llength $values] \
          [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
        if {$kind ne "bank"} { lappend balanced {*}$values }
      }
      set mean [expr {[tcl::mathop::+ {*}$balanced] / [llength $balanced]}]
      puts [format "  %-10s %-6s %-9s insertion %.1f, skew %.1f" $name $corner balanced [tcl::mathfunc::max {*}$balanced] \
        [expr {[tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced]}]]
      foreach row [top_skew_schedule] {
        lassign $row group clock pattern
        if {$clock ne $name} continue
        set members {}
        foreach {pin time} $pin_times {
          if {[string match $pattern [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} { lappend members $time }
        }
        if {![llength $members]} { error "skew schedule: no clock pin of $clock matches $pattern" }
        puts [format "  %-10s %-6s %-9s %d pins, offset %.1f against the balanced mean" $name $corner $group [llength $members] \
          [expr {[tcl::mathop::+ {*}$members] / [llength $members] - $mean}]]
      }
    }
  }
  close $channel
}
