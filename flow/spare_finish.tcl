# ---------------------------------------------------------------------------
# spare_finish.tcl : checks and timing of a spare-cell change
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir backend_settings.tcl]
source $::env(CHANGE_HOOKS)

set change_dir $::env(CHANGE_DIR)

define_corners_ss_ff
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $change_dir/final.def
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc plain {name} {
    return [string map {\\ {}} $name]
}

# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------
drt::check_drc -output_file $change_dir/final.drc.rpt
if {[file size $change_dir/final.drc.rpt] > 0} {
    error "the router's check finds violations, listed in $change_dir/final.drc.rpt"
}
set faults [wiring_faults]
if {$faults > 0} {
    error "the changed wiring has $faults faults"
}

write_db      $change_dir/final.odb
write_verilog $change_dir/final.v

# ---------------------------------------------------------------------------
# Routed timing
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/$extraction_rules -for_timing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $change_dir/final.setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $change_dir/final.hold.rpt

# Worst paths through each spare that now drives a net. Paths from the APB
# side have no hold check.
set spare_paths [open $change_dir/spare_paths.rpt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match *spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins [plain [$inst getName]]/[[$iterm getMTerm] getName]]
        set slacks {}
        foreach {delay scene} {max ss min ff} {
            set path [lindex [find_timing_paths -through $pin -path_delay $delay -scenes $scene] 0]
            lappend slacks [expr {$path eq "" ? "none" : [format "%.1f ps" [get_property $path slack]]}]
        }
        puts $spare_paths [format "%-28s %-4s setup at SS %10s   hold at FF %10s" [$inst getName] \
            [[$iterm getMTerm] getName] {*}$slacks]
    }
}
close $spare_paths
puts [exec cat $change_dir/spare_paths.rpt]
