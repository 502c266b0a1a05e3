# ---------------------------------------------------------------------------
# views.tcl : hand-off views of the routed block, one corner a session
# ---------------------------------------------------------------------------

set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set views_dir    $::env(VIEWS_DIR)
set corner       $::env(VIEW_CORNER)
source [file join $flow_dir settings.tcl]
source [file join $flow_dir backend_settings.tcl]
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries of this corner alone
# ---------------------------------------------------------------------------
# With both corners loaded, the FF view would take the SS clock-to-output
foreach path [corner_libraries [string toupper $corner]] {
    read_liberty $path
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_db $::env(FINAL_DB)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
set spef $views_dir/$design_name.spef
if {$corner eq "ss"} {
    extract_parasitics -ext_model_file $platform_dir/$extraction_rules
    write_spef $spef
}
read_spef $spef

# ---------------------------------------------------------------------------
# Functional constraints without port drivers
# ---------------------------------------------------------------------------
# The drivers would be counted into every arc of the view, and the top
# brings its own
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [file join [file dirname $flow_dir] constraints func.sdc]
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
set_propagated_clock [all_clocks]

# The constraints set port loads, which the timer counts right only once the
# parasitics are read after them
read_spef $spef

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
write_timing_model -library_name ${design_name}_$corner $views_dir/${design_name}_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
    write_verilog $views_dir/$design_name.v
    write_sdc $views_dir/$design_name.sdc
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
