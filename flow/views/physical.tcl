source flow/common.tcl
set design $::env(DESIGN_NAME)
set out $::env(VIEW_OUT)
if {![file readable $::env(VIEW_DB)]} { error "missing input $::env(VIEW_DB)" }
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
if {[$block getName] ne $design} { error "$::env(VIEW_DB) holds [$block getName], not $design" }

# NETLISTS
# Fillers and taps have no signal pin, so the plain netlist leaves them out. The netlist with supply pins keeps every
# cell.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $physical [$master getName]] >= 0} continue
    set signals [lmap pin [$master getMTerms] { if {[$pin getSigType] in {POWER GROUND}} continue; set pin }]
    if {![llength $signals]} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pg.v
puts "Netlists: [llength $physical] masters without signal pins left out of $design.v: [lsort $physical]"

if {![info exists ::env(VIEW_ABSTRACT)]} { exit }

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/$design.lef
