source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/budgets.tcl
source [file dirname [info script]]/clocks.tcl
source flow/spares.tcl
load_corners 5_eco
set block [ord::get_db_block]
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ROUTING CHECK
drt::check_drc -output_file $reports/6_final_drc.rpt
set channel [open $reports/6_final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "Routing check: $markers markers"

# The database and DEF are written ahead of extraction, which drops the router's patches.
$block setDefUnits 1000
save_stage 6_final
write_verilog $results/6_final.v

# TIMING
# Extraction refuses a layout whose nets touch; the stage then fails below on its routing markers.
if {[catch {extract_for_timing $results/6_final.spef} message]} {
  puts "Timing: none, the extraction refused the layout ($message)"
} else {
  report_top_clock_tree $reports/6_final_clock.tsv
  report_clock_slack
  report_hold_slack
  report_port_slack
  report_lane_budgets
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/6_final_setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/6_final_hold.txt
}
report_design_area

# AREA SHARES
# Top cells and banks over the core less the partition footprints, as in placement. Hold buffers keep the name that
# the repair gives them.
set free_area [expr {[[$block getCoreArea] area] / pow([$block getDbUnitsPerMicron], 2)}]
set cell_area 0.0
set bank_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getName] eq $lane_cell} {
    set free_area [expr {$free_area - $area}]
  } elseif {[$master getName] eq $bank_cell} {
    set bank_area [expr {$bank_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
}
puts [format "Area: utilization %.1f%%, cells %.0f um2, banks %.0f um2, hold buffers %d with %.1f um2, %.1f%% of the cell area" \
  [expr {100 * ($cell_area + $bank_area) / $free_area}] $cell_area $bank_area $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
if {[report_spares $spare_reach]} { error "registers beyond the spares' reach" }
if {$markers} { error "$markers routing markers left, see $reports/6_final_drc.rpt" }
