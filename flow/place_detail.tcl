# ---------------------------------------------------------------------------
# place_detail.tcl : repair, legal placement and placed views
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/5_scan_stitch.odb
read_flow_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# scan_en reaches every scan flop, so its buffer tree is built here
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
global_connect
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $results_dir/6_place_detail.timing.rpt
report_design_area

write_db      $results_dir/6_place_detail.odb
write_def     $results_dir/6_place_detail.def
write_verilog $results_dir/6_place_detail.v
