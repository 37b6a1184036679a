source flow/common.tcl

set lane_cell trg_lane
set bank_cell fakeregfile_128x64

proc read_top_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  read_lef $::env(BANK_LEF)
  read_lef [lane_lef]
}

# The partition's own LEF once it is signed off, else its abstract.
proc lane_lef {} {
  set lef $::env(LANE_DIR)/$::lane_cell.lef
  if {![file exists $lef]} { set lef $::env(ABSTRACT_DIR)/$::lane_cell.lef }
  return $lef
}

# FLOORPLAN
# Sizes in microns. The die follows from the partition outline, read from its
# abstract, and the central region from the aspect ratio, so only the bands
# and steps are set here.
set lane_count 8
set lower_band_rows 16                  ;# 4.32 um
set upper_band_rows 9                   ;# 2.43 um
set pin_strip_rows 3                    ;# under each partition, tap halo included
set die_aspect 6.0                      ;# width over height
set centre_step 0.432                   ;# common step of site and M5 track, keeps lanes 4-7 on both grids
set bank_channel 6.0                    ;# between the pins of a bank pair
set row_halo 0.27
set edge_margin_rows 1                  ;# keeps the outer rails and their vias inside the die

# SCAN
# Chain numbers as the scan ports count them: the top's own first, then each
# lane's in lane order.
set top_core_chains 17
set top_ring_chains 3
set top_scan_chains [expr {$top_core_chains + $top_ring_chains}]
set lane_scan_chains 10

# BUMPS
set bump_pitch 50.0                     ;# each rail
set bump_pad 16.0
