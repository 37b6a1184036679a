# SPARE CLUSTER
# Function and master of each cell of a cluster, in placement order. The kit's 7.5-track library has no MUX2, so the
# AO22 serves as a 2:1 multiplexer with one of the inverters on its select.
set spare_cells {
    inv   INVx2_ASAP7_75t_R
    inv   INVx2_ASAP7_75t_R
    buf   BUFx2_ASAP7_75t_R
    nand2 NAND2x1_ASAP7_75t_R
    nor2  NOR2x1_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R
    oai21 OAI21x1_ASAP7_75t_R
    ao22  AO22x1_ASAP7_75t_R
    xor2  XOR2x2_ASAP7_75t_R
    dff   DFFASRHQNx1_ASAP7_75t_R
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# The kit's tie cells carry no fanout or capacitance limit, so the flow sets its own.
set spare_tie_loads 12

# Flip-flop pins held inactive, and the data input held low.
set spare_flop_high {RESETN SETN}

proc spare_name {cluster function index} {
    return spare_${cluster}_${function}_$index
}

# Registers as {name x y clock} in microns, spare flip-flops left out. The clock is the port behind the clock pin,
# where asked for.
proc spare_registers {with_clock} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![$master isSequential] || [string match ICG* [$master getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        set clock ""
        set pin [$inst findITerm CLK]
        if {$with_clock && $pin ne "NULL"} { set clock [clock_root $pin] }
        lappend registers [list [$inst getName] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $clock]
    }
    return $registers
}

# Index of the nearest point and its distance along x plus y.
proc nearest_spare_point {x y points} {
    set best -1
    set best_distance 0
    set index 0
    foreach point $points {
        lassign $point name px py
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return [list $best $best_distance]
}

# A point inside a block moves sideways to the nearer of its edges, into the rows beside it.
proc spare_point_off_blocks {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }] \
            x_min y_min x_max y_max
        if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} continue
        set x [expr {$x - $x_min < $x_max - $x ? $x_min - 1.5 : $x_max + 1.5}]
    }
    return $x
}

# The row nearest to a point that reaches it along x, other than the rows given.
proc spare_row {x y skip} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        if {[lsearch -exact $skip $row] >= 0} continue
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "spares: no row reaches [ord::dbu_to_microns $x] um" }
    return $best
}

# The region group that a point lies in, or NULL.
proc spare_group {x y} {
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { return $group }
        }
    }
    return NULL
}

# Spare clusters after global placement, ahead of legalization. The plan is a list of cluster name, x and y in
# microns. Each cluster's flip-flop takes the clock, among those given, of most of the registers that lie nearest to
# it, and hangs on that clock's net until the tree builder moves it to a leaf. Inputs are tied, outputs left open.
# The combinational cells, the tie cells and the tie nets are dont_touch, so that no repair resizes, removes or
# buffers them. The flip-flop stays free, because the tree builder must connect its clock pin. A cluster that stands
# in a region joins its group, tie cells included, since legalization keeps every other cell out of a region.
proc place_spares {plan clocks} {
    global spare_cells spare_tie_low spare_tie_high spare_tie_loads spare_flop_high
    set block [ord::get_db_block]
    set db [ord::get_db]

    # CLUSTER POINTS
    set points {}
    foreach {name x y} $plan {
        lappend points [list $name [spare_point_off_blocks $x $y] $y]
    }
    set registers [spare_registers 1]

    # FLIP-FLOP CLOCKS
    # A clock that wins no cluster by majority takes the one where its share of the nearest registers is largest.
    set votes {}
    foreach register $registers {
        lassign $register name x y clock
        if {$clock ni $clocks} continue
        lassign [nearest_spare_point $x $y $points] index
        dict incr votes "$index $clock"
        dict incr votes "$index all"
    }
    set chosen {}
    for {set index 0} {$index < [llength $points]} {incr index} {
        set clock [lindex $clocks 0]
        set most 0
        foreach candidate $clocks {
            set count [expr {[dict exists $votes "$index $candidate"] ? [dict get $votes "$index $candidate"] : 0}]
            if {$count > $most} {
                set clock $candidate
                set most $count
            }
        }
        dict set chosen $index $clock
    }
    foreach clock $clocks {
        if {$clock in [dict values $chosen]} continue
        set best -1
        set best_share 0.0
        dict for {key count} $votes {
            lassign $key index candidate
            if {$candidate ne $clock} continue
            set share [expr {double($count) / [dict get $votes "$index all"]}]
            if {$share > $best_share} {
                set best $index
                set best_share $share
            }
        }
        if {$best >= 0} { dict set chosen $best $clock }
    }

    # CELLS
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set total_width 0
    foreach {function master_name} $spare_cells {
        incr total_width [[$db findMaster $master_name] getWidth]
    }
    set index 0
    foreach point $points {
        lassign $point cluster x y
        set clock [dict get $chosen $index]
        incr index

        set cells {}
        set counts {}
        set low_pins {}
        set high_pins {}
        foreach {function master_name} $spare_cells {
            set number [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
            dict set counts $function [expr {$number + 1}]
            set inst [odb::dbInst_create $block [$db findMaster $master_name] [spare_name $cluster $function $number]]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {$function eq "dff" && $pin eq "CLK"} {
                    $iterm connect [[$block findBTerm $clock] getNet]
                } elseif {$function eq "dff" && $pin in $spare_flop_high} {
                    lappend high_pins $iterm
                } else {
                    lappend low_pins $iterm
                }
            }
        }

        # TIES
        set tie_nets {}
        set ties {}
        foreach {kind pins master_name output} [list lo $low_pins $spare_tie_low L hi $high_pins $spare_tie_high H] {
            set needed [expr {([llength $pins] + $spare_tie_loads - 1) / $spare_tie_loads}]
            for {set number 0} {$number < $needed} {incr number} {
                set tie [odb::dbInst_create $block [$db findMaster $master_name] [spare_name $cluster tie$kind $number]]
                set net [odb::dbNet_create $block spare_${cluster}_${kind}_$number]
                [$tie findITerm $output] connect $net
                foreach iterm [lrange $pins [expr {$number * $spare_tie_loads}] [expr {($number + 1) * $spare_tie_loads - 1}]] {
                    $iterm connect $net
                }
                lappend ties $tie
                lappend tie_nets $net
            }
        }
        lappend cells {*}$ties

        # PLACEMENT
        # Two rows, each about half the cluster wide, centred on the point.
        set point_x [ord::microns_to_dbu $x]
        set point_y [ord::microns_to_dbu $y]
        set first [spare_row $point_x $point_y {}]
        set second [spare_row $point_x [expr {[lindex [$first getOrigin] 1] + $row_height}] [list $first]]
        set half [expr {$total_width / 2}]
        set row $first
        set placed 0
        set start [expr {$point_x - $half / 2}]
        foreach inst $cells {
            if {$row eq $first && $placed >= $half} {
                set row $second
                set placed 0
            }
            lassign [$row getOrigin] origin_x origin_y
            set column [expr {round(double($start + $placed - $origin_x) / $site_width)}]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {$origin_x + $column * $site_width}] $origin_y
            $inst setPlacementStatus PLACED
            incr placed [[$inst getMaster] getWidth]
        }

        set group [spare_group $point_x $point_y]
        if {$group ne "NULL"} {
            foreach inst $cells { $group addInst $inst }
        }
        foreach inst $cells {
            if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
        }
        foreach net $tie_nets { $net setDoNotTouch 1 }
        puts [format "Spare cluster %s: %d cells at %.1f %.1f, flip-flop on %s%s" $cluster [llength $cells] $x $y $clock \
            [expr {$group eq "NULL" ? "" : ", in [$group getName]"}]]
    }
}

# Count, area and reach of the spares: the cluster's middle is the mean of its cells' centres, and each register's
# distance to the nearest middle is taken along x plus y. Registers further than the planned reach are counted.
proc report_spares {reach} {
    set block [ord::get_db_block]
    set spare_area 0.0
    set cell_area 0.0
    set count 0
    set functions {}
    set sums {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {![regexp {^spare_([^_]+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster function]} continue
        incr count
        set spare_area [expr {$spare_area + $area}]
        dict incr functions "$function [$master getName]"
        set box [$inst getBBox]
        lassign [expr {[dict exists $sums $cluster] ? [dict get $sums $cluster] : {0 0 0}}] sum_x sum_y cells
        dict set sums $cluster [list [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}] \
            [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}] [expr {$cells + 1}]]
    }
    if {$count == 0} { error "spares: no spare cell found" }
    set middles {}
    dict for {cluster sum} $sums {
        lassign $sum sum_x sum_y cells
        lappend middles [list $cluster [ord::dbu_to_microns [expr {round($sum_x / $cells)}]] \
            [ord::dbu_to_microns [expr {round($sum_y / $cells)}]]]
    }
    set worst 0.0
    set worst_name ""
    set beyond 0
    foreach register [spare_registers 0] {
        lassign $register name x y
        lassign [nearest_spare_point $x $y $middles] index distance
        if {$distance > $reach} { incr beyond }
        if {$distance > $worst} {
            set worst $distance
            set worst_name "$name, cluster [lindex [lindex $middles $index] 0]"
        }
    }
    puts [format "Spares: %d cells in %d clusters, %.1f um2, %.2f%% of cell area, largest register distance %.1f um (%s)" \
        $count [dict size $sums] $spare_area [expr {100 * $spare_area / $cell_area}] $worst $worst_name]
    puts [format "Spares: %d registers further than %.0f um from a cluster" $beyond $reach]
    foreach key [lsort [dict keys $functions]] {
        puts [format "  %-6s %-26s %4d" {*}$key [dict get $functions $key]]
    }
    return $beyond
}
