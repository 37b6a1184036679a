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

# Slow and fast corners for the stages after placement: setup is repaired at the slow corner, hold at both.
proc load_corners {name} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
    set_dont_use $::env(DONT_USE_CELLS)
    read_db $::results/$name.odb
    read_flow_constraints
}

# The layout stages time shift paths alongside the functional ones, so the enable stays free of its case analysis
# and hold repair reaches the scan inputs. Sign-off holds each mode by its own file.
proc read_flow_constraints {} {
    if {![info exists ::clock_tree_built]} { set ::clock_tree_built 1 }
    read_sdc [filtered_sdc $::env(SDC_FILE) {^\s*set_case_analysis .*scan_en} flow]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
}

# A copy of a constraint file without the lines that match a pattern, in the results folder.
proc filtered_sdc {sdc pattern suffix} {
    set channel [open $sdc]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] $pattern]
    close $channel
    set copy $::results/[file rootname [file tail $sdc]].$suffix.sdc
    set channel [open $copy w]
    puts $channel [join $lines "\n"]
    close $channel
    return $copy
}

# Rising-edge arrival of a clock at its register clock pins in ps, midway between early and late, as
# {corner {register latency}}. Clock gates are no sinks of the tree and are left out.
proc clock_arrivals {clock} {
    set name [get_name [get_clocks $clock]]
    set found {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} continue
        foreach corner [lmap scene [sta::scenes] { $scene name }] {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
                error "no rising arrival of $name at [get_full_name $pin]"
            }
            dict set found $corner [get_full_name $cell] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

# Clock arrival at the register clock pins of every clock and corner, clock gates left out, and the spread between
# the earliest and the latest register.
proc report_clock_tree {} {
    puts "Clock tree (ps): clock, corner, registers, earliest, mean, latest, spread"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        dict for {corner registers} [clock_arrivals $name] {
            set times [dict values $registers]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set early [tcl::mathfunc::min {*}$times]
            set late [tcl::mathfunc::max {*}$times]
            puts [format "  %-10s %-6s %5d %7.1f %7.1f %7.1f %7.1f" $name $corner [llength $times] $early $mean $late \
                [expr {$late - $early}]]
        }
    }
}

# Mean arrival of each early group against the other registers of its clock, at every corner.
proc report_early_groups {groups} {
    puts "Early groups (ps): group, corner, registers, group mean, others' mean, offset"
    foreach {group clock members} $groups {
        set names {}
        foreach name $members { dict set names [string map {\\ {}} $name] 1 }
        dict for {corner registers} [clock_arrivals $clock] {
            set inside {}
            set outside {}
            dict for {register time} $registers {
                if {[dict exists $names $register]} { lappend inside $time } else { lappend outside $time }
            }
            if {![llength $inside]} { error "early group $group: no register found on $clock" }
            set mean_in [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}]
            set mean_out [expr {[tcl::mathop::+ {*}$outside] / [llength $outside]}]
            puts [format "  %-10s %-6s %5d %7.1f %7.1f %7.1f" $group $corner [llength $inside] $mean_in $mean_out \
                [expr {$mean_in - $mean_out}]]
        }
    }
}

# Worst and total negative hold slack of every clock at each corner.
proc report_hold_slack {} {
    puts "Hold per clock (ps): clock, corner, worst slack, total negative slack, endpoints"
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        set worst {}
        set total {}
        set count {}
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1] {
            set clock [get_property $path endpoint_clock]
            if {$clock eq ""} continue
            set name [get_name $clock]
            set slack [get_property $path slack]
            dict incr count $name
            if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
            if {![dict exists $total $name]} { dict set total $name 0.0 }
            if {$slack < 0} { dict set total $name [expr {[dict get $total $name] + $slack}] }
        }
        foreach name [lsort [dict keys $worst]] {
            puts [format "  %-10s %-6s %8.1f %10.1f %6d" $name $corner [dict get $worst $name] [dict get $total $name] \
                [dict get $count $name]]
        }
    }
}

# Rows of the skew schedule: group, clock, register pattern, branch.
proc skew_schedule {} {
    set rows {}
    set channel [open flow/lane/skew_schedule.txt]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lappend rows [lmap field [lrange [split $line |] 0 3] { string trim $field }]
    }
    close $channel
    return $rows
}

# Group, clock and member registers of every row of the skew schedule.
proc skew_schedule_groups {} {
    set names [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
    set groups {}
    foreach row [skew_schedule] {
        lassign $row group clock pattern branch
        set members [lsearch -all -inline -glob $names $pattern]
        if {![llength $members]} { error "skew schedule: no register matches $pattern" }
        lappend groups $group $clock $members
    }
    return $groups
}

# Clock arrival at every register clock pin, one line a pin and corner, for the clock tree check.
proc write_clock_arrivals {file} {
    set channel [open $file w]
    puts $channel "corner\tclock\tregister\tlatency_ps"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        dict for {corner registers} [clock_arrivals $name] {
            dict for {register time} $registers {
                puts $channel [format "%s\t%s\t%s\t%.2f" $corner $name $register $time]
            }
        }
    }
    close $channel
}

# Parasitics of the routed wires for the timer, which takes an extraction through its SPEF.
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef_and_constraints $spef
}

# The port budgets follow the mean clock arrival on the wires of the SPEF, and the port loads that the constraints
# set count only once the SPEF is read after them.
proc read_spef_and_constraints {spef} {
    read_spef $spef
    read_flow_constraints
    read_spef $spef
}

# PIN CLEARANCE
# Supply shapes of the block on one layer within a band along the die edge, as {xMin yMin xMax yMax} in dbu, via
# landings included.
proc supply_boxes {layer_name band} {
    set die [[ord::get_db_block] getDieArea]
    set band [ord::microns_to_dbu $band]
    set boxes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$box getTechLayer] getName]]
                }
                if {$layer_name ni $layers} continue
                if {[$box xMin] > [$die xMin] + $band && [$box xMax] < [$die xMax] - $band
                    && [$box yMin] > [$die yMin] + $band && [$box yMax] < [$die yMax] - $band} continue
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Pin slots along each die edge that lie within the clearance of a supply shape on the edge's pin layer, as
# place_pins -exclude arguments. Shapes deeper than the reach from the edge leave the edge free.
proc supply_pin_exclusions {hor_layer ver_layer reach clearance pin_width} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set band $reach
    set reach [ord::microns_to_dbu $reach]
    set margin [ord::microns_to_dbu [expr {$clearance + $pin_width / 2.0}]]
    set spans [dict create left {} right {} bottom {} top {}]
    foreach box [supply_boxes $hor_layer $band] {
        lassign $box x0 y0 x1 y1
        if {$x0 < [$die xMin] + $reach} { dict lappend spans left [list [expr {$y0 - $margin}] [expr {$y1 + $margin}]] }
        if {$x1 > [$die xMax] - $reach} { dict lappend spans right [list [expr {$y0 - $margin}] [expr {$y1 + $margin}]] }
    }
    foreach box [supply_boxes $ver_layer $band] {
        lassign $box x0 y0 x1 y1
        if {$y0 < [$die yMin] + $reach} { dict lappend spans bottom [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]] }
        if {$y1 > [$die yMax] - $reach} { dict lappend spans top [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]] }
    }
    set excluded {}
    dict for {edge list} $spans {
        set low [expr {$edge in {left right} ? [$die yMin] : [$die xMin]}]
        set high [expr {$edge in {left right} ? [$die yMax] : [$die xMax]}]
        set merged {}
        foreach span [lsort -integer -index 0 $list] {
            lassign $span start end
            set start [expr {max($start, $low)}]
            set end [expr {min($end, $high)}]
            if {[llength $merged] && $start <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max($end, [lindex $merged end 1])}]
            } else {
                lappend merged [list $start $end]
            }
        }
        foreach span $merged {
            lappend excluded -exclude [format "%s:%.3f-%.3f" $edge [ord::dbu_to_microns [lindex $span 0]] \
                [ord::dbu_to_microns [lindex $span 1]]]
        }
    }
    return $excluded
}

# Every signal pin of the block must stand at least the clearance from each supply shape on its layer. Pins stand on
# the die edge, so only supply shapes near the edge are compared.
proc check_pin_clearance {clearance} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set limit [ord::microns_to_dbu $clearance]
    set band [expr {$clearance + 1.0}]
    set supply [dict create]
    set pins 0
    set close {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$box xMin] > [$die xMin] && [$box xMax] < [$die xMax] && [$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} {
                    error "pin clearance: [$bterm getName] does not stand on the die edge"
                }
                if {![dict exists $supply $layer]} { dict set supply $layer [supply_boxes $layer $band] }
                incr pins
                set nearest ""
                foreach shape [dict get $supply $layer] {
                    lassign $shape x0 y0 x1 y1
                    set dx [expr {max($x0 - [$box xMax], [$box xMin] - $x1, 0)}]
                    set dy [expr {max($y0 - [$box yMax], [$box yMin] - $y1, 0)}]
                    set distance [expr {hypot($dx, $dy)}]
                    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
                }
                if {$nearest ne "" && $nearest < $limit} {
                    lappend close [format "%s on %s at (%.3f, %.3f), %.3f um from a supply shape" [$bterm getName] \
                        $layer [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                        [expr {$nearest / [$block getDbUnitsPerMicron]}]]
                }
            }
        }
    }
    if {$pins == 0} { error "pin clearance: no signal pin shapes" }
    puts "Pin clearance: [llength $close] of $pins pin shapes within $clearance um of a supply shape"
    foreach line [lrange $close 0 9] {
        puts "  $line"
    }
    if {[llength $close]} { error "pin clearance: [llength $close] pins too close to the supply grid" }
}

# POWER RECOVERY BY THRESHOLD
# On the routed and repaired database, cells on paths with setup slack to spare move to the regular threshold, which
# draws less internal power (about 7% less than LVT and 25% less than SLVT for the same cell at TT). Only the
# threshold changes: no cell is resized, removed or added, so every cell keeps its outline and the wires stay. The
# clock network (tree buffers, delay cells and clock gates), the cells on a port's net and the synchronizer and reset
# synchronizer flops stay as they are, as do the spare cells. The margin is the setup slack that every changed path
# keeps at the flow's grade (1.2 GHz); it is set before the run (Bongo-TRG specification, section Power recovery).
proc recover_power_by_threshold {margin} {
    set block [ord::get_db_block]
    set kept 0
    set held {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set name [$inst getName]
        set keep [expr {[string match ICG* [$master getName]] || [regexp {^(clkbuf|clkdelay|clkload|spare_)} $name]
            || [regexp {(^|\.)u_(sync|reset|[a-z_]*_reset|reset_sync|sync_[a-z_]*)\.} $name]}]
        if {!$keep} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} { set keep 1; break }
            }
        }
        if {$keep && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
        if {$keep} { incr kept }
    }
    set before {}
    set counts {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        dict set before [$inst getName] [list [$master getName] [$master getWidth]]
        if {[regexp {_75t_(SL|L|R)$} [$master getName] -> vt]} { dict incr counts $vt }
    }
    puts [format "Power recovery: %d cells held (clock network, port nets, synchronizers, spares); before: %d RVT, %d LVT, %d SLVT" \
        $kept [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
    # Each candidate whose pins keep the margin and a guard for its own slower delay moves to RVT, the cells with the
    # most slack first; the timer then reads the paths again, and every moved cell on a pin under the margin goes
    # back, until no such cell is left.
    set guard 15.0
    # A moved cell also goes back where a pin it drives reaches 260 ps of slew at SS: the kit's limit is 320 ps, and
    # RVT drivers left three pins of the top over it at sign-off (attempt 3 of the power recovery).
    set ::recover_slew_limit 260.0
    set setup_before [sta::worst_slack -max]
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
        if {![regexp {^(.*)_75t_(SL|L)$} [$master getName] -> base vt]} continue
        set twin [[ord::get_db] findMaster ${base}_75t_R]
        if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} continue
        lappend candidates [list $inst [$master getName] ${base}_75t_R]
    }
    # The worst slew at the pins that a cell drives, in ps at SS.
    proc driven_slew {inst} {
        set worst 0.0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                if {$pin eq ""} continue
                set slew [get_property $pin slew_max]
                if {$slew ne "" && $slew > $worst} { set worst $slew }
            }
        }
        return $worst
    }
    proc cell_slack {inst} {
        set worst 1e9
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
        }
        return $worst
    }
    set ranked {}
    foreach candidate $candidates {
        set slack [cell_slack [lindex $candidate 0]]
        if {$slack >= $margin + $guard} { lappend ranked [list $slack {*}$candidate] }
    }
    set moved {}
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        lassign $entry slack inst old new
        $inst swapMaster [[ord::get_db] findMaster $new]
        lappend moved [list $inst $old]
    }
    puts [format "Power recovery: %d candidates, %d moved to RVT (worst setup before %.1f ps)" [llength $candidates] \
        [llength $moved] $setup_before]
    for {set round 1} {$round <= 6} {incr round} {
        set kept {}
        set reverted 0
        foreach entry $moved {
            lassign $entry inst old
            if {[cell_slack $inst] < $margin || [driven_slew $inst] > $::recover_slew_limit} {
                $inst swapMaster [[ord::get_db] findMaster $old]
                incr reverted
            } else {
                lappend kept $entry
            }
        }
        set moved $kept
        puts [format "Power recovery, round %d: %d moved back under the margin or over the slew, worst setup %.1f ps, %d slew misses" \
            $round $reverted [sta::worst_slack -max] [sta::max_slew_violation_count]]
        if {$reverted == 0} break
    }
    set changed 0
    set counts {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {[regexp {_75t_(SL|L|R)$} [$master getName] -> vt]} { dict incr counts $vt }
        if {![dict exists $before [$inst getName]]} { error "power recovery: cell [$inst getName] was added" }
        lassign [dict get $before [$inst getName]] old_master old_width
        if {$old_master eq [$master getName]} continue
        if {$old_width != [$master getWidth]} {
            error "power recovery: [$inst getName] changed outline ($old_master to [$master getName])"
        }
        incr changed
    }
    set after 0
    foreach inst [$block getInsts] { if {[[$inst getMaster] getType] eq "CORE"} { incr after } }
    if {$after != [dict size $before]} { error "power recovery: [expr {[dict size $before] - $after}] cells removed" }
    puts [format "Power recovery: %d cells changed threshold; after: %d RVT, %d LVT, %d SLVT" $changed \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
    foreach inst $held { $inst setDoNotTouch 0 }
}

# PORT BUFFERS
# A repair may not take a reset port's buffer out: with the clock gates of the power recovery, the top's setup repair
# removed core_rst_n's and drove the reset synchronizer from the port, which sign-off fails (every digital port needs
# a buffer). The buffers on the reset ports' nets are held while a repair runs and released after it.
# Holding every port's buffer kept the repair from sizing them and made it buffer around them, 132 um2 more at the
# top's placement (run 45). The output ports' buffers are held too: in run 49 a repair took scan_out[9]'s buffer out
# and joined its net to a scan flop's input, which left the port with two drivers.
proc hold_port_buffers {} {
    set held {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {!([string match *rst_n [$bterm getName]] || [$bterm getIoType] eq "OUTPUT") || [$bterm getNet] eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held $inst
            }
        }
    }
    puts "Port buffers held: [llength $held] on reset and output ports"
    return $held
}

proc release_port_buffers {held} {
    foreach inst $held { $inst setDoNotTouch 0 }
}
