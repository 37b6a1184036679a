source flow/common.tcl
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)
set spef $out/${design}_$corner.spef
set library $out/${design}_$corner.lib
foreach file [concat $::env(VIEW_DB) $spef $::env(SDC_FILE) $::env(LIB_FILES)] {
    if {![file readable $file]} { error "missing input $file" }
}
read_libraries
read_db $::env(VIEW_DB)

# TIMING VIEW
# As for the partition's views: no port drivers, which the model would count into every arc, and no case analysis on
# the shift enable, so that the scan ports keep their arcs. The SPEF is read again after the constraints, so that the
# port loads count.
set ::clock_tree_built 1
read_spef $spef
read_sdc [filtered_sdc $::env(SDC_FILE) {^\s*(set_driving_cell|set_case_analysis .*scan_en)} view]
set_propagated_clock [all_clocks]
read_spef $spef
write_timing_model -library_name ${design}_$corner $library

# A macro with a typical view only makes the model an estimate at the other corners, which its header says.
if {[info exists ::env(VIEW_TYPICAL_ONLY)]} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set channel [open $library w]
    puts $channel "/* Estimate: the $::env(VIEW_TYPICAL_ONLY) macros inside have a typical view only, which times them at\n   every corner with the derate that the constraints give them. */"
    puts -nonewline $channel $text
    close $channel
}
