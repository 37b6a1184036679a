set started [clock milliseconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set lane_cell trg_lane
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL  $message"
}

proc ps {value} {
    format %.1f $value
}

# INPUTS
foreach name {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF TOP_SDC LANE_SDC} {
    if {![file readable $::env($name)]} { error "missing input $name: $::env($name)" }
}
if {![llength $::env(LIB_FILES)]} { error "no Liberty files given" }
foreach lib $::env(LIB_FILES) {
    if {![file readable $lib]} { error "missing Liberty file $lib" }
}
file mkdir $out
file delete $out/flat.tsv

# NETLISTS
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier bongo_trg
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $lane_cell"] { get_full_name $cell }]]
if {![llength $lanes]} { error "no instance of $lane_cell under the top" }

# PARASITICS
# Each warning of the SPEF reader stands for a line whose net, instance or pin the netlist lacks.
set unread 0
foreach lane $lanes {
    with_output_to_variable text { read_spef -path $lane $::env(LANE_SPEF) }
    incr unread [regexp -all -line {^\[(WARNING|ERROR) } $text]
    puts -nonewline $text
}
with_output_to_variable text { read_spef $::env(TOP_SPEF) }
incr unread [regexp -all -line {^\[(WARNING|ERROR) } $text]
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
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
        lappend loaded_unannotated $name
    }
}
puts "Parasitics: [llength $lanes] partitions and the top read, $unread lines not read, [expr {$unannotated - [llength $loaded_unannotated]}] drivers without a load and [llength $loaded_unannotated] loaded ones without parasitics, $partial in part"
if {[llength $loaded_unannotated] || $partial} {
    fail "[llength $loaded_unannotated] loaded drivers without parasitics and $partial in part, such as [lrange $loaded_unannotated 0 4]"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The partition's own constraints bound the crossings inside it and name its lane clock. Each instance takes them
# again with the top clock that reaches its lane clock pin.
set channel [open $::env(LANE_SDC)]
set crossings [lsearch -all -inline -regexp [split [read $channel] "\n"] \
    {^\s*set_(max_delay|false_path) .*-from \[get_clocks \w+\] -to \[get_clocks \w+\]\s*$}]
close $channel
set crossings [lsearch -all -inline -glob $crossings {*get_clocks lane_clk*}]
if {![llength $crossings]} { error "no crossing of the lane clock in $::env(LANE_SDC)" }
foreach lane $lanes {
    set clocks [get_property [get_pins $lane/lane_clk] clocks]
    if {[llength $clocks] != 1} { error "$lane/lane_clk is reached by [llength $clocks] clocks" }
    set clock [get_name [lindex $clocks 0]]
    foreach line $crossings {
        eval [string map [list {get_clocks lane_clk} "get_clocks $clock"] $line]
    }
}
puts "Constraints: $::env(TOP_SDC) with [llength $crossings] crossing lines of $::env(LANE_SDC) on each partition"

# UNCONSTRAINED ENDPOINTS
# An endpoint is left untimed on purpose only where case analysis holds the clock of its own register. Any other
# unconstrained endpoint fails, a port that such a register drives too.
proc held_endpoint {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return 0 }
    foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
        if {[sta::pin_sim_logic_value $clock_pin] in {0 1}} { return 1 }
    }
    return 0
}

with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set explained 0
set header 0
foreach line [split $text "\n"] {
    if {$line eq ""} continue
    if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> header]} continue
    if {![regexp {^\s+(\S+)$} $line -> name]} { error "unconstrained endpoint line not understood: $line" }
    if {[held_endpoint $name]} { incr explained } else { lappend unconstrained $name }
}
if {$header != $explained + [llength $unconstrained]} {
    error "check_setup counted $header unconstrained endpoints and listed [expr {$explained + [llength $unconstrained]}]"
}
puts "Unconstrained endpoints: $header, $explained of them behind a clock held by case analysis"
if {[llength $unconstrained]} {
    fail "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# TIMING
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

set channel [open $out/endpoints.tsv w]
puts $channel "endpoint\tsetup_ps\thold_ps"
foreach pin [sta::endpoints] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "INF" && $hold eq "INF"} continue
    puts $channel [join [list [get_full_name $pin] $setup $hold] \t]
}
close $channel

# CROSSINGS
# A path crosses where it passes a pin of a partition instance. The boundary pins of a path are the partition ports
# whose nets it runs on.
set boundary [get_pins -of_objects [get_cells $lanes]]

proc region {name} {
    set head [lindex [split $name /] 0]
    expr {$head in $::lanes ? $head : "top"}
}

proc clock_name {clock} {
    expr {$clock eq "" ? "" : [get_name $clock]}
}

proc crossing_row {side path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    list $side [ps [get_property $path slack]] [region $start] [region $end] \
        [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] $start $end
}

# The route through the regions and the boundary pins of one path, from its report. Path points from the search come
# back invalid in some sessions, so the report's pin lines are read instead. A boundary pin is the partition port on
# whose net the path enters or leaves the partition.
proc route_row {side endpoint slack} {
    with_output_to_variable text {
        report_checks -path_delay $side -through $::boundary -to $endpoint -fields {input_pins} -format full -digits 3
    }
    set names [regexp -all -inline -line {^\s*-?[\d.]+\s+-?[\d.]+ [\^v] (\S+) \(} $text]
    if {![llength $names]} { error "no pin in the report of the path to [get_full_name $endpoint]" }
    set regions {}
    set pins {}
    set last ""
    foreach {line name} $names {
        set region [region $name]
        if {$last ne "" && $region ne $last} {
            set inside [expr {$region eq "top" ? $previous : $name}]
            set port [get_full_name [get_nets -of_objects [get_pins $inside]]]
            if {[get_pins -quiet $port] eq ""} { error "no partition pin on the net of $inside" }
            lappend pins $port
        }
        if {$region ne $last} { lappend regions $region }
        set last $region
        set previous $name
    }
    list $side [ps $slack] [join $regions >] [join $pins ,]
}

set crossing_rows {}
set route_rows {}
foreach side {max min} name {setup hold} {
    set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 1000000 -endpoint_path_count 1]
    if {![llength $paths]} { error "no $name path crosses a partition boundary" }
    set ranked [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]]
    set rows [lmap pair $ranked { crossing_row $side [lindex $pair 1] }]
    set total 0.0
    foreach pair $ranked {
        if {[lindex $pair 0] < 0} { set total [expr {$total + [lindex $pair 0]}] }
    }
    set crossing_${name}_wns [lindex $ranked 0 0]
    set crossing_${name}_tns $total
    set crossing_${name}_endpoints [llength $rows]
    lappend crossing_rows {*}$rows
    foreach row [lrange $rows 0 19] pair [lrange $ranked 0 19] {
        set route [route_row $side [get_property [lindex $pair 1] endpoint] [lindex $pair 0]]
        lappend route_rows [concat $route [lrange $row 4 end]]
    }
}
set channel [open $out/crossings.tsv w]
puts $channel "side\tslack_ps\tfrom\tto\tlaunch_clock\tcapture_clock\tstartpoint\tendpoint"
foreach row $crossing_rows {
    puts $channel [join $row \t]
}
close $channel
set channel [open $out/worst_crossings.tsv w]
puts $channel "side\tslack_ps\troute\tboundary_pins\tlaunch_clock\tcapture_clock\tstartpoint\tendpoint"
foreach row $route_rows {
    puts $channel [join $row \t]
}
close $channel

# Worst setup and hold through each partition pin. A pin that no path passes, such as a clock, a tied input or an
# output that the top leaves open, stays empty, and the search's warning for it is dropped.
set channel [open $out/boundary.tsv w]
puts $channel "pin\tdirection\tsetup_ps\thold_ps"
foreach pin $boundary {
    set row [list [get_full_name $pin] [get_property $pin direction]]
    foreach side {max min} {
        with_output_to_variable text { set paths [find_timing_paths -path_delay $side -through $pin -group_path_count 1] }
        foreach line [split $text "\n"] {
            if {$line ne "" && ![string match {*STA-3440*} $line]} { puts $line }
        }
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        lappend row [expr {$worst eq "" ? "" : [ps $worst]}]
    }
    puts $channel [join $row \t]
}
close $channel

report_checks -path_delay max -through $boundary -group_path_count 3 -format full_clock_expanded -digits 1 > $out/crossings_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 3 -format full_clock_expanded -digits 1 > $out/crossings_hold.rpt

# RESULT
if {$setup_wns < 0} { fail "setup misses on $setup_failing endpoints, worst [ps $setup_wns] ps" }
if {$hold_wns < 0} { fail "hold misses on $hold_failing endpoints, worst [ps $hold_wns] ps" }
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
puts [format "Timing %s %s (ps): setup WNS %.1f TNS %.1f on %d endpoints, hold WNS %.1f TNS %.1f on %d endpoints" \
    $mode $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]
puts [format "Timing %s %s across partitions (ps): setup WNS %.1f TNS %.1f over %d endpoints, hold WNS %.1f TNS %.1f over %d endpoints" \
    $mode $corner $crossing_setup_wns $crossing_setup_tns $crossing_setup_endpoints \
    $crossing_hold_wns $crossing_hold_tns $crossing_hold_endpoints]
puts [format "Timing %s %s took %.0f s" $mode $corner $seconds]

set channel [open $out/flat.tsv w]
foreach {key value} [list mode $mode corner $corner seconds $seconds partitions [llength $lanes] \
    setup_wns_ps [ps $setup_wns] setup_tns_ps [ps $setup_tns] setup_failing $setup_failing \
    hold_wns_ps [ps $hold_wns] hold_tns_ps [ps $hold_tns] hold_failing $hold_failing \
    crossing_setup_wns_ps [ps $crossing_setup_wns] crossing_setup_tns_ps [ps $crossing_setup_tns] \
    crossing_hold_wns_ps [ps $crossing_hold_wns] crossing_hold_tns_ps [ps $crossing_hold_tns] \
    unconstrained_endpoints $header spef_lines_unread $unread failures [llength $failures]] {
    puts $channel "$key\t$value"
}
close $channel
if {[llength $failures]} { exit 1 }
