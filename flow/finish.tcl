# ---------------------------------------------------------------------------
# finish.tcl : fill, final checks and the final layout files
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir backend_settings.tcl]

define_corners_ss_ff
read_db $results_dir/9_route_detail.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose

# Every site of every row must now hold a cell
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set empty [expr {($row_area - $cell_area) / ($dbu * $dbu)}]
puts [format "row area left empty after fill: %.3f um2" $empty]
if {abs($empty) > 0.001} {
    error "rows are not filled: [format %.3f $empty] um2 differ from the cells"
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# ---------------------------------------------------------------------------
# Router check
# ---------------------------------------------------------------------------
# Fill lies beside the wires now, so the rules are checked once more
drt::check_drc -output_file $results_dir/final.drc.rpt
set report_size [file size $results_dir/final.drc.rpt]
if {$report_size > 0} {
    error "the router's check finds violations, listed in $results_dir/final.drc.rpt"
}

# ---------------------------------------------------------------------------
# Final layout files
# ---------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
write_db      $results_dir/final.odb
write_def     $results_dir/final.def
write_verilog $results_dir/final.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/$extraction_rules -for_timing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $results_dir/final.setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $results_dir/final.hold.rpt
report_design_area
report_cells
