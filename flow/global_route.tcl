source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] repair.tcl]

read_db $out/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_dont_use [get_lib_cells [lmap pattern $dont_use_cells { string cat */$pattern }]]

# signals on M2 to M7, the clock from M4 up
set_routing_layers -signal M2-M7 -clock M4-M7

# The logic lies in a band between the macro rows that is far wider than high, so most wires run
# east to west: in run route1 the horizontal layers carried 57% of their capacity and the vertical
# ones 24%. M4 and M6 keep a smaller reserve than the other layers. M2 and M3 keep a larger one,
# because detailed routing in route2 left most of its violations on M2 (29,409 end-of-line keep-outs
# and 10,329 shorts after the first iteration).
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

# global_route stops with an error when overflow remains, so detailed routing never starts on congestion
global_route -congestion_iterations 30 -congestion_report_file $reports/global_route_congestion.rpt -verbose

# repair on routed parasitics
# Repair runs without incremental routing: in route10 the incremental routing after repair stopped
# twice on an edge usage that had run below zero (GRT-0228, GRT-0229). Nets that repair changes are
# estimated from placement until the whole design is routed again below.
estimate_parasitics -global_routing
# Global-routing parasitics gave 0.81 of the extracted slew on route5's failing pins, so repair keeps
# a margin of 30% (1 / 0.81 is 1.23). With 20%, route23's sign-off found 77 pins over the limit.
set slew_margin 30
repair_design_all_modes -slew_margin $slew_margin -cap_margin 10
# a run that only has to reach the later stages leaves out setup repair with FLOW_GR_SETUP_REPAIR=0
# (-max_iterations does not bound it: 1,646 iterations in 60 minutes at 9,765 violating endpoints)
# Setup repair sizes down and removes buffers after the electrical repair, so electrical repair
# follows each setup repair.
if {![info exists ::env(FLOW_GR_SETUP_REPAIR)] || $::env(FLOW_GR_SETUP_REPAIR)} {
    repair_timing -setup -max_utilization 70 -verbose
    repair_design_all_modes -slew_margin $slew_margin -cap_margin 10
}
# hold repair can be left to the routed database with FLOW_HOLD_REPAIR=0
# As at the clock tree, -max_passes bounds the endpoint visits (10,000 by default), so the limit is
# raised to let it sweep more than once, and the HB delay cells are freed for this step alone.
set hold_repair [expr {![info exists ::env(FLOW_HOLD_REPAIR)] || $::env(FLOW_HOLD_REPAIR)}]
proc repair_hold_timing {} {
    set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 15 -max_passes 1000000 -verbose
    set_dont_use $delay_cells
}
if {$hold_repair} {
    repair_hold_timing
}
# cells keep one free site on each side, as in detailed placement
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -congestion_iterations 30 -congestion_report_file $reports/global_route_repaired_congestion.rpt -verbose
estimate_parasitics -global_routing

# second setup and hold repair
# Legalizing and routing the repaired design again took up to 13 ps of hold from the input-port
# paths (ce_data[192] to a staging entry: 15.0 ps after repair, 2.1 ps routed again), and 65 ps of
# setup (route20: -96.5 ps when repair ended, -161.1 ps on the new routes), because repair sees the
# nets it changes with placement estimates. Setup and hold are therefore repaired once more on the
# new routes, and the design is routed a third time.
report_stage_timing global_route_rerouted global_routing
if {![info exists ::env(FLOW_GR_SETUP_REPAIR)] || $::env(FLOW_GR_SETUP_REPAIR)} {
    repair_timing -setup -max_utilization 70 -verbose
    repair_design_all_modes -slew_margin $slew_margin -cap_margin 10
}
if {$hold_repair} {
    repair_hold_timing
}
if {$hold_repair || ![info exists ::env(FLOW_GR_SETUP_REPAIR)] || $::env(FLOW_GR_SETUP_REPAIR)} {
    detailed_placement
    global_route -congestion_iterations 30 -congestion_report_file $reports/global_route_second_congestion.rpt -verbose
    estimate_parasitics -global_routing
}

# last hold and slew repair
# In route23 the last legalization and routing left three scan inputs of the retry unit's held
# flits at -20.8 ps of hold at FF, which the hold repair before them had passed, and Vt swaps on the
# routed database cannot mend hold. Hold and slew are therefore checked on the final routes and
# repaired, legalized and routed again, at most twice.
if {$hold_repair} {
    for {set pass 1} {$pass <= 2} {incr pass} {
        set hold_worst [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]],
                                  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]])}]
        set slew_count [sta::max_slew_violation_count]
        puts "global_route: last repair pass $pass, hold WNS $hold_worst ps, $slew_count slew violations"
        if {$hold_worst >= 0 && $slew_count == 0} {
            break
        }
        repair_design_all_modes -slew_margin $slew_margin -cap_margin 10
        repair_hold_timing
        detailed_placement
        global_route -congestion_iterations 30 -congestion_report_file $reports/global_route_last_${pass}_congestion.rpt -verbose
        estimate_parasitics -global_routing
    }
}

global_connect

report_stage_timing global_route global_routing
write_db $out/5_global_route.odb
