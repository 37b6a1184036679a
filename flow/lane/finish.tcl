source flow/common.tcl
source flow/spares.tcl
load_corners 5_eco

# FILL
# Plain fillers only, so that no decap metal lands beside the routed wires.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ROUTING CHECK
drt::check_drc -output_file $reports/6_final_drc.rpt
set channel [open $reports/6_final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "Routing check: $markers markers"

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_stage 6_final
write_verilog $results/6_final.v

# TIMING
extract_for_timing $results/6_final.spef
report_clock_tree
report_early_groups [skew_schedule_groups]
write_clock_arrivals $reports/6_final_clock.tsv
report_clock_slack
report_hold_slack
report_port_slack
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/6_final_hold.txt
report_design_area

# AREA SHARES
# Hold buffers keep the name that the repair gives them. Fillers are left out, taps count towards utilization only.
set block [ord::get_db_block]
set square [expr {[$block getDbUnitsPerMicron] ** 2}]
set cell_area 0.0
set tap_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($square)}]
    switch [$master getType] {
        CORE_SPACER { continue }
        CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
        default { set cell_area [expr {$cell_area + $area}] }
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($square)}]
puts [format "Area: cells %.1f um2, taps %.1f um2, utilization %.1f%%, hold buffers %d with %.1f um2, %.1f%% of the cell area" \
    $cell_area $tap_area [expr {100 * ($cell_area + $tap_area) / $core_area}] $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
if {[report_spares $::env(SPARE_REACH)]} { error "registers beyond the spares' reach" }
if {$markers} { error "$markers routing markers left, see $reports/6_final_drc.rpt" }
