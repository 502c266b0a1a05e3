# ---------------------------------------------------------------------------
# route_global.tcl : global route, antennas and repair on routed estimates
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir backend_settings.tcl]

define_corners_ss_ff
read_db $results_dir/7_cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Nothing is routed above M7, which the chip's grid owns
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $results_dir/8_route_global.congestion.rpt

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
set violations [check_antennas -report_file $results_dir/8_route_global.antenna.rpt]
puts "antenna violations after global route: $violations"
if {$violations > 0} {
    repair_antennas
    set violations [check_antennas -report_file $results_dir/8_route_global.antenna.rpt]
    if {$violations > 0} {
        error "$violations antenna violations left after repair"
    }
}

# ---------------------------------------------------------------------------
# Timing repair on global routes
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_setup $setup_margin_grt
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results_dir/8_route_global.congestion.rpt

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $results_dir/8_route_global.setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $results_dir/8_route_global.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cells

write_db $results_dir/8_route_global.odb
