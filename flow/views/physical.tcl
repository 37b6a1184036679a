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

if {![info exists ::env(VIEW_BUMPS)]} { exit }

# SUPPLY PINS
# The chip meets the grid at the bumps. Each M9 strap of a rail that lies whole under a bump pad of that rail, as the
# grid step feeds them, becomes a pin of the rail over the pad's height. The grid step wrote the bump sites.
source flow/top/settings.tcl
set m9 [[ord::get_db_tech] findLayer M9]
set half [ord::microns_to_dbu [expr {$bump_pad / 2}]]
set channel [open $::env(VIEW_BUMPS)]
if {[gets $channel] ne "net,x_um,y_um"} { error "$::env(VIEW_BUMPS): header not understood" }
set bumps 0
while {[gets $channel line] >= 0} {
    if {![regexp {^(VDD|VSS),([\d.]+),([\d.]+)$} $line -> net x y]} { error "$::env(VIEW_BUMPS): line not understood: $line" }
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} { error "no $net port on $design" }
    set pins 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            if {[$box xMin] < $x - $half || [$box xMax] > $x + $half || $y < [$box yMin] || $y > [$box yMax]} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $m9 [$box xMin] [expr {max($y - $half, [$box yMin])}] \
                [$box xMax] [expr {min($y + $half, [$box yMax])}]
            $pin setPlacementStatus FIRM
            incr pins
        }
    }
    if {!$pins} { error "no $net strap on M9 under the bump at $line" }
    incr bumps
}
close $channel
puts "Supply pins: $bumps bumps"

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out/$design.lef
