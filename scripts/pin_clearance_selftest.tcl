source flow/common.tcl
read_db $::env(PDN_DB)

# A ring output moved onto a via landing of the rightmost supply strap, as ring_out_data[5] stood before the pins
# kept clear of the grid, must fail the check by name.
set die [[ord::get_db_block] getDieArea]
set landing ""
foreach box [supply_boxes M4 0.2] {
    if {[lindex $box 2] > [$die xMax] - [ord::microns_to_dbu 0.2]} {
        set landing $box
        break
    }
}
if {$landing eq ""} { error "selftest: no M4 supply shape near the right edge" }
set y [ord::dbu_to_microns [expr {([lindex $landing 1] + [lindex $landing 3]) / 2}]]
place_pin -pin_name ring_out_frame -layer M4 -location [list [ord::dbu_to_microns [$die xMax]] $y] \
    -pin_size {0.084 0.024} -force_to_die_boundary
if {![catch {check_pin_clearance $::env(PIN_CLEARANCE)} message]} {
    error "selftest: a pin on a supply shape passed the clearance check"
}
if {![string match "*1 pins too close*" $message]} { error "selftest: the check failed for another reason: $message" }
puts "selftest: the pin clearance check failed as expected: $message"
