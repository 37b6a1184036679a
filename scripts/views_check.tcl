set design $::env(DESIGN_NAME)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

# INPUTS
foreach name {CHECK_NETLIST CHECK_SPEF CHECK_SDC} {
    if {![file readable $::env($name)]} { error "missing input $name: $::env($name)" }
}
if {![llength $::env(LIB_FILES)]} { error "no Liberty files given" }
foreach file [concat $::env(LIB_FILES) $::env(CHECK_LEFS)] {
    if {![file readable $file]} { error "missing input $file" }
}
file mkdir $out
file delete $out/result.tsv

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(CHECK_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $design

# Recovery, removal and gated-clock checks count, as at sign-off.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS AND CONSTRAINTS
# The SPEF is read again after the constraints, so that the port loads count. Each warning of the SPEF reader stands
# for a line whose net, instance or pin the netlist lacks.
set unread 0
with_output_to_variable text { read_spef $::env(CHECK_SPEF) }
incr unread [regexp -all -line {^\[(WARNING|ERROR) } $text]
puts -nonewline $text
read_sdc $::env(CHECK_SDC)
with_output_to_variable text { read_spef $::env(CHECK_SPEF) }
puts -nonewline $text
if {$unread} { fail "$unread SPEF lines not read" }

# The extraction writes no net without a load, so only the drivers of loaded nets must have parasitics.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "annotation report not understood"
}
set loaded_unannotated {}
foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || $line eq ""} continue
    if {![regexp {^ (\S+)$} $line -> name]} { error "annotation report line not understood: $line" }
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "annotation report names $name, which the netlist lacks"
    }
    # An open output, such as a spare cell's, has no net, which the timer names NULL.
    if {$net eq "" || $net eq "NULL"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded_unannotated $name
    }
}
puts "Parasitics: $unread lines not read, [expr {$unannotated - [llength $loaded_unannotated]}] drivers without a load and [llength $loaded_unannotated] loaded ones without parasitics, $partial in part"
if {[llength $loaded_unannotated] || $partial} {
    fail "[llength $loaded_unannotated] loaded drivers without parasitics and $partial in part, such as [lrange $loaded_unannotated 0 4]"
}

# TIMING
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -format full_clock_expanded -digits 1 > $out/setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $out/hold.rpt
puts [format "Timing %s %s %s (ps): setup WNS %.1f, hold WNS %.1f" $design $mode $corner $setup $hold]

set channel [open $out/result.tsv w]
foreach {key value} [list design $design mode $mode corner $corner setup_ps [format %.3f $setup] \
    hold_ps [format %.3f $hold] spef_lines_unread $unread loaded_unannotated [llength $loaded_unannotated] \
    failures [llength $failures]] {
    puts $channel "$key\t$value"
}
close $channel
if {[llength $failures]} { exit 1 }
