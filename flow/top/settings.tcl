source flow/common.tcl

set lane_cell trg_lane
set bank_cell fakeregfile_128x64

proc read_top_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  read_lef $::env(BANK_LEF)
  read_lef $::env(ABSTRACT_DIR)/$::lane_cell.lef
}

# FLOORPLAN
# Sizes in microns. The die follows from the partition outline, read from its
# abstract, so only the bands and the central region are set here.
set lane_count 8
set lower_band_rows 16                  ;# 4.32 um
set upper_band_rows 9                   ;# 2.43 um
set centre_width 96.768                 ;# 224 x 0.432, keeps lanes 4-7 on the site and M5 grids
set bank_channel 6.0                    ;# between the pins of a bank pair
set bank_gap_y 5.76                     ;# above, between and below the bank pairs
set row_halo 0.27
set edge_margin_rows 1                  ;# keeps the outer rails and their vias inside the die

# A wider central region can be tried without an edit. Keep it a multiple of
# 0.432 um.
if {[info exists ::env(TOP_CENTRE_WIDTH)]} {
  set centre_width $::env(TOP_CENTRE_WIDTH)
}

# BUMPS
set bump_pitch 50.0                     ;# each rail
set bump_pad 16.0
