proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    error "synth.tcl: $name is not set"
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
set_thread_count [setting SYNTH_THREADS 1]

# LIBRARIES
foreach lib [setting SYNTH_LIBS] {
    read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# REGISTERS
# Every register of the RTL keeps its cell, name and polarity, so that the RTL and equivalence checks pair them by name
# and the scan swap finds a flip-flop for each.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# SOURCES
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} { set boxes $::env(SYNTH_BLACKBOX) }
set options [list -top $top]
foreach box $boxes {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}[setting SYNTH_FILES]

# CONSTRAINTS
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# BUILD
synthesize -effort medium -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
