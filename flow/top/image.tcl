read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(BANK_LEF)
read_lef [expr {[file exists $::env(LANE_DIR)/trg_lane.lef] ? "$::env(LANE_DIR)/trg_lane.lef" : "$::env(ABSTRACT_DIR)/trg_lane.lef"}]
read_def $::env(IMAGE_DEF)

# PICTURE
# Only the named layers are drawn, so that the grid or the cells can be seen.
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list "Layers/[$layer getName]" [expr {[$layer getName] in $::env(IMAGE_LAYERS)}]]
  }
}
set area {}
if {[info exists ::env(IMAGE_AREA)]} {
  set area [list -area $::env(IMAGE_AREA)]
}
save_image -width 2400 {*}$area {*}$options $::env(IMAGE_PNG)
