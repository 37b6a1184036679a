source [file dirname [info script]]/settings.tcl
source flow/scan.tcl

read_top_lefs
read_libraries
read_db $results/2_pdn.odb
read_constraints
set_routing_layers -signal M2-M7
set block [ord::get_db_block]

# The kit gives M8 and M9 no resistance; these are its extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

# FIRST PLACEMENT
set density [expr {[info exists ::env(TOP_PLACE_DENSITY)] ? $::env(TOP_PLACE_DENSITY) : 0.70}]
global_placement -density $density

# SCAN CHAINS
# Chains 0-12 take the top's core domain, 13-15 its ring domain. A limit above
# 400 flops serves a trial placement only.
set chain_limit [expr {[info exists ::env(TOP_CHAIN_LIMIT)] ? $::env(TOP_CHAIN_LIMIT) : 400}]
stitch_scan_chains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12} ring_clk {13 14 15}} $chain_limit

# PLACEMENT
global_placement -timing_driven -density $density
estimate_parasitics -placement
buffer_ports
repair_design
global_connect
detailed_placement
check_placement -verbose
$block setDefUnits 1000
save_stage 3_place
write_verilog $results/3_place.v

# UTILIZATION
# Top cells and banks over the core less the partition footprints, as in the
# floorplan; taps and end caps are left out.
set free_area [expr {[[$block getCoreArea] area] / pow([$block getDbUnitsPerMicron], 2)}]
set cell_area 0.0
set cell_count 0
set bank_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch -- [$master getName] {
    trg_lane {
      set free_area [expr {$free_area - $area}]
    }
    fakeregfile_128x64 {
      set bank_area [expr {$bank_area + $area}]
    }
    default {
      if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
      }
    }
  }
}
puts [format "utilization %.1f%%: %d cells %.0f um2, banks %.0f um2, over %.0f um2 outside the partitions" \
  [expr {100 * ($cell_area + $bank_area) / $free_area}] $cell_count $cell_area $bank_area $free_area]

# CONGESTION
# A global route that may overflow gives the overflow estimate; its wires are
# not kept.
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt

# TIMING
estimate_parasitics -placement
report_clock_slack
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.txt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $reports/3_place_ends.txt
report_design_area
