source flow/common.tcl
load_corners 5_route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# EXTRACTED TIMING
# The stage is saved ahead of each extraction, which would drop the router's patches.
save_stage 5_eco
extract_for_timing $results/5_route.spef
report_clock_slack
report_hold_slack
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps on extracted wires" $setup_slack $hold_slack]

# REPAIR
# Only a miss on extracted wires reopens the routed database. The cells that the repair adds or resizes are
# placed, and their nets lose their wires and are routed again.
if {$setup_slack < 0 || $hold_slack < $::env(ECO_HOLD_MARGIN)} {
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    if {$setup_slack < 0} { repair_timing -setup -setup_margin 0 }
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    detailed_placement
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    save_stage 5_eco
    extract_for_timing $results/5_eco.spef
    report_clock_slack
    report_hold_slack
}

# POWER RECOVERY
# Cells with setup slack to spare at 1.2 GHz move to the regular threshold (flow/common.tcl); the wires stay, so the
# stage is saved again and its timing read on the same extraction.
# RECOVER_SETUP_MARGIN=off leaves the stage out, as in the attempts that measured the other levers alone.
if {$::env(RECOVER_SETUP_MARGIN) ne "off"} {
  recover_power_by_threshold $::env(RECOVER_SETUP_MARGIN)
  save_stage 5_eco
  extract_for_timing $results/5_eco.spef
  report_clock_slack
  report_hold_slack
  puts [format "ECO: after power recovery, worst setup %.1f ps, worst hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}
