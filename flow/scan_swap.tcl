# ---------------------------------------------------------------------------
# scan_swap.tcl : plain flops to their scan twins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# No constraints are read here: the swap makes the flops anew, and the
# exceptions that name them would be dropped
read_db $results_dir/1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# A register that has no twin and is not a synchronizer stage stops the run,
# because it could not be scanned
lassign [swap_to_scan_twins $block] swapped kept

puts "scan flops                        $swapped"
puts "synchronizer flops kept           [llength $kept]"
foreach name [lsort $kept] {
    puts "  $name"
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}]
}
set core_box  [$block getCoreArea]
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / ($dbu * $dbu)}]
puts [format "utilization                       %.2f %%" [expr {100 * $cell_area / $core_area}]]

write_db $results_dir/2_scan_swap.odb
