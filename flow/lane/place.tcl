source flow/common.tcl
source flow/scan.tcl
source flow/spares.tcl
load_stage 2_pdn
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# FIRST PLACEMENT
global_placement -density $::env(PLACE_DENSITY)

# SCAN CHAINS
# Chain numbers follow the scan ports of the interface: 0 to 6 lane, 7 and 8 core, 9 ring.
stitch_scan_chains {lane_clk {0 1 2 3 4 5 6} core_clk {7 8} ring_clk {9}} 400

# PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SPARE CELLS
# The grid of the settings puts every register within their reach of a cluster. Spare flip-flops take the lane or the
# core clock.
set core [[ord::get_db_block] getCoreArea]
set columns $::env(SPARE_COLUMNS)
set rows $::env(SPARE_ROWS)
set spare_plan {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend spare_plan r${row}c$column \
            [ord::dbu_to_microns [expr {[$core xMin] + ($column * 2 + 1) * [$core dx] / (2 * $columns)}]] \
            [ord::dbu_to_microns [expr {[$core yMin] + ($row * 2 + 1) * [$core dy] / (2 * $rows)}]]
    }
}
place_spares $spare_plan {lane_clk core_clk}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
buffer_ports
repair_design
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
check_placement -verbose
report_spares $::env(SPARE_REACH)
save_stage 3_place
write_verilog $results/3_place.v

# CHECKS
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend unpowered [$inst getName] }
    }
}
if {[llength $unpowered]} { error "supply pins left open on [llength $unpowered] cells, first [lindex $unpowered 0]" }
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "unconstrained endpoints"
}

# TIMING
estimate_parasitics -placement
report_clock_slack
report_port_slack
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.txt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $reports/3_place_ends.txt
report_design_area

# EQUIVALENCE COPY
# The checker compares functional ports only, so a copy of the netlist leaves out the scan outputs.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $results/3_place.equiv.v
