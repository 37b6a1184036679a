source flow/common.tcl
set ::clock_tree_built 0
load_corners 3_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK TREES
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
set_propagated_clock [all_clocks]

# EARLY GROUPS
# Each group of the skew schedule on a port branch leaves the balanced tree and hangs on a chain of buffers from its
# clock port, as many as the branch names, placed at the middle of its registers.
set block [ord::get_db_block]
set early_groups [skew_schedule_groups]
foreach {group clock members} $early_groups {
    set branch [lindex [lsearch -index 0 -inline [skew_schedule] $group] 3]
    if {![regexp {^port ([1-9])$} $branch -> stages]} { error "skew schedule: group $group has an unknown branch '$branch'" }
    set sum_x 0
    set sum_y 0
    foreach name $members {
        lassign [[$block findInst $name] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set net [[$block findBTerm $clock] getNet]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] clkbuf_${clock}_${group}_$stage]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${clock}_${group}_$stage]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    foreach name $members {
        [[$block findInst $name] findITerm CLK] connect $net
    }
    puts "Early group $group: [llength $members] registers of $clock behind $stages buffers from the port"
}

# Tree buffers left with no load by the move go, down to the root.
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
}
detailed_placement
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_tree
report_early_groups $early_groups
report_clock_skew -digits 1
report_clock_slack
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/4_cts_tree_hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/4_cts_tree_setup.txt

# REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set square [expr {[$block getDbUnitsPerMicron] ** 2}]
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($square)}]
    if {[$master getType] ne "CORE_WELLTAP"} { set cell_area [expr {$cell_area + $area}] }
    if {![dict exists $before [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "Hold buffers: %d, %.1f um2, %.1f%% of the cell area" $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
detailed_placement
check_placement -verbose
save_stage 4_cts

# TIMING
estimate_parasitics -placement
report_clock_tree
report_early_groups $early_groups
report_clock_slack
report_hold_slack
report_port_slack
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/4_cts_hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/4_cts_setup.txt
report_design_area
