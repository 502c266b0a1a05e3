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
# SE is joined to scan_en at once, SI stays open until the chains are stitched.
# A register that has no twin and is not a synchronizer stage stops the run,
# because it could not be scanned.
set scan_enable [[$block findBTerm scan_en] getNet]

# Registers are the sequential masters other than clock gates
set registers {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
    if {![get_property $lib_cell is_clock_gate]} {
        dict set registers [$master getName] 1
    }
}

set swapped   0
set kept      {}
set no_twin   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $registers [$master getName]]} {
        continue
    }
    if {[scan_excluded [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        lappend no_twin "[$inst getName] ([$master getName])"
        continue
    }
    # The twin has more pins, so the flop is made anew under its own name
    set name   [$inst getName]
    set nets   {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

foreach name $no_twin {
    puts "register without a scan twin: $name"
}
if {[llength $no_twin] > 0} {
    error "[llength $no_twin] registers have no scan twin"
}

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
