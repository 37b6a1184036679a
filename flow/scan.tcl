# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# A synchronizer's first stage is the meta_q register of a trg_sync instance, the only wrapper that crosses clocks.
# It stays a plain flip-flop, off the chains, so that no shift path starts or ends in it. Shadow registers that load
# from another domain's staging registers are qualified by a synchronized request and stay on the chains.
proc first_sync_stage {inst} {
    string match {*.meta_q*} [$inst getName]
}

proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
        if {[first_sync_stage $inst]} {
            lappend kept [$inst getName]
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        incr swapped
    }
    puts "Scan swap: $swapped flip-flops swapped, [llength $kept] synchronizer first stages kept plain"
    foreach name [lsort $kept] {
        puts "  kept $name"
    }
}

# A net on the output of a scan flop, made if the output is unread.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Point a scan output at a new net. What held it low in the RTL (a tie cell, or a buffer from a shared tie net) goes
# with its old net once no load is left on it. The old net kept the port's name: in runs 49 and 51 the top's
# scan_out[9] kept its buffer from the tie net, a later repair hung a register's tied input on that buffer, and
# sign-off, whose netlist is written from the layout, where a net and a port of one name are one net, found two
# drivers on the port. A driver of any other kind, or a load, keeps the old net, which is renamed.
proc drive_port {bterm net} {
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
            $old rename "unported_[string map {\[ _ \] _} [$old getName]]"
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
            $old rename "unported_[string map {\[ _ \] _} [$old getName]]"
            return
        }
    }
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $old
}

# Chains by clock: plan is a list of clock port and chain numbers. Each domain's flops are ordered on a serpentine of
# bands 8 rows high and cut into equal runs, one a chain. SDFH has only QN, so a chain inverts at every stage.
proc stitch_scan_chains {plan max_length} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict lappend flops [clock_root [$inst findITerm CLK]] $inst
    }
    foreach {clock chains} $plan {
        if {![dict exists $flops $clock]} { error "scan: no flip-flop on $clock" }
        set keyed {}
        foreach inst [dict get $flops $clock] {
            lassign [$inst getLocation] x y
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $inst]
        }
        set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
        set total [llength $ordered]
        set count [llength $chains]
        set length [expr {($total + $count - 1) / $count}]
        if {$length > $max_length} { error "scan: $total flops on $clock need chains of $length, over $max_length" }
        set start 0
        foreach chain $chains {
            set members [lrange $ordered $start [expr {$start + $length - 1}]]
            incr start $length
            set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
            foreach inst $members {
                [$inst findITerm SI] connect $net
                [$inst findITerm SE] connect $enable
                set net [output_net $inst]
            }
            drive_port [$block findBTerm "scan_out\[$chain\]"] $net
            puts "Scan chain $chain: $clock, [llength $members] flops"
        }
        dict unset flops $clock
    }
    dict for {clock rest} $flops {
        error "scan: [llength $rest] scan flops on '$clock' have no chain"
    }
}
