source flow/common.tcl
set corner $::env(VIEW_CORNER)
read_libraries
read_db $results/6_final.odb

# TIMING VIEW
# The view's constraints leave out the port drivers, which the model would otherwise count into every arc, and the
# shift enable's case analysis, so that the scan ports keep their arcs for the top's shift mode. The port budgets
# follow the mean clock arrival on the extracted wires, and the port loads count only once the SPEF is read after
# them.
set ::clock_tree_built 1
read_spef $results/6_final.spef
read_sdc [filtered_sdc $::env(SDC_FILE) {^\s*(set_driving_cell|set_case_analysis .*scan_en)} view]
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
report_clock_tree
report_clock_slack
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $results/$::env(DESIGN_NAME)_$corner.lib

# ABSTRACT
# Every layer up to M5 is blocked over the die, and M6 stays free for the top.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$::env(DESIGN_NAME).lef
}
