set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

proc read_libraries {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    set_dont_use $::env(DONT_USE_CELLS)
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_stage {name} {
    read_libraries
    read_db $::results/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::results/$name.odb
    write_def $::results/$name.def
}

# Names of the ports that match a pattern, for pin constraints.
proc port_names {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary -unique $names]
}

# Worst and total negative setup slack of every clock, over the worst path to each endpoint.
proc report_clock_slack {} {
    set worst {}
    set total {}
    set count {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set clock [get_property $path endpoint_clock]
        if {$clock eq ""} continue
        set name [get_name $clock]
        set slack [get_property $path slack]
        dict incr count $name
        if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
        if {![dict exists $total $name]} { dict set total $name 0.0 }
        if {$slack < 0} { dict set total $name [expr {[dict get $total $name] + $slack}] }
    }
    puts "Timing per clock (ps): clock, worst slack, total negative slack, endpoints"
    foreach name [lsort [dict keys $worst]] {
        puts [format "  %-10s %8.1f %10.1f %6d" $name [dict get $worst $name] [dict get $total $name] [dict get $count $name]]
    }
}

# Worst setup slack of the port budgets, inputs and outputs apart, clock ports left out.
proc report_port_slack {} {
    set inputs {}
    foreach port [all_inputs] {
        if {![string match *_clk [get_full_name $port]]} { lappend inputs $port }
    }
    puts "Port budgets (ps): side, worst slack, port"
    foreach {side paths} [list inputs [find_timing_paths -path_delay max -from $inputs -sort_by_slack -group_path_count 1] \
                              outputs [find_timing_paths -path_delay max -to [all_outputs] -sort_by_slack -group_path_count 1]] {
        set worst ""
        foreach path $paths {
            if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
        }
        if {$worst eq ""} { error "no timed path on the $side" }
        set pin [expr {$side eq "inputs" ? [get_property $worst startpoint] : [get_property $worst endpoint]}]
        puts [format "  %-10s %8.1f   %s" $side [get_property $worst slack] [get_full_name $pin]]
    }
}
