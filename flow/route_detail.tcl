# ---------------------------------------------------------------------------
# route_detail.tcl : detailed route and routed timing
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir backend_settings.tcl]

define_corners_ss_ff
read_db $results_dir/8_route_global.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer    [lindex [split $signal_layers -] 1]

detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $results_dir/9_route_detail.drc.rpt \
    -verbose 1

set violations [check_antennas -report_file $results_dir/9_route_detail.antenna.rpt]
puts "antenna violations after detailed route: $violations"

# The database is saved before extraction, which drops the router's patches
write_db $results_dir/9_route_detail.odb

# ---------------------------------------------------------------------------
# Routed timing
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/$extraction_rules -for_timing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $results_dir/9_route_detail.setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $results_dir/9_route_detail.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
