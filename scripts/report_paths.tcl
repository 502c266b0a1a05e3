# ---------------------------------------------------------------------------
# report_paths.tcl : worst setup and hold paths on extracted wires
# ---------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source [file join $flow_dir backend_settings.tcl]
source [file join $flow_dir parasitics.tcl]

define_corners_ss_ff
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
extract_routed_parasitics $::env(SPEF)

# Every path group of the functional mode, worst first per endpoint; the
# table keeps the worst of them all
set fields {input_pins}
with_output_to_variable setup {
    report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
        -sort_by_slack -fields $fields -digits 1
}
with_output_to_variable hold {
    report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -fields $fields -digits 1
}

set report [open $::env(REPORT) w]
puts $report "#### setup ss"
puts $report $setup
puts $report "#### hold ff"
puts $report $hold
close $report
