set design $::env(DESIGN_NAME)
set out $::env(VIEW_OUT)
set spef $out/${design}_$::env(VIEW_CORNER).spef
foreach file [concat $out/$design.v $spef $::env(SDC_FILE) $::env(LIB_FILES) $::env(VIEW_LEFS)] {
    if {![file readable $file]} { error "missing input $file" }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(VIEW_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $out/$design.v
link_design $design

# CONSTRAINTS
# The port budgets count from the mean clock arrival on the routed trees, so the SDC is read on the extracted wires
# with the corner's libraries and written back with the reference pins that it found there. The SPEF is read again
# after the constraints, so that the port loads count.
set ::clock_tree_built 1
read_spef $spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef
write_sdc -no_timestamp $out/$design.$::env(VIEW_MODE).$::env(VIEW_CORNER).sdc
