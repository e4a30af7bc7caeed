source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]

read_db $out/2_pdn.odb
read_constraints
set_dont_use [get_lib_cells [lmap pattern $dont_use_cells { string cat */$pattern }]]

# The routability passes judge congestion with the layers and adjustments of the global routing stage.
# Without them, place7 met the placer's congestion target and then overflowed at global routing.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M6 0.10

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# supplies of the cells that repair added
global_connect

report_stage_timing global_place
write_db $out/3_global_place.odb
