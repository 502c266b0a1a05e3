# ---------------------------------------------------------------------------
# place_global.tcl : timing-driven global placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/3_pdn.odb
read_flow_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results_dir/4_place_global.odb
