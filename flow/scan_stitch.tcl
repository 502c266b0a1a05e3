# ---------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/4_place_global.odb
read_flow_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Clock of each scan flop
# ---------------------------------------------------------------------------
set cell_kind {}
foreach lib_cell [get_lib_cells *] {
    set name [get_property $lib_cell name]
    if {[get_property $lib_cell is_clock_gate]} {
        dict set cell_kind $name gate
    } elseif {[get_property $lib_cell is_inverter]} {
        dict set cell_kind $name inverter
    } elseif {[get_property $lib_cell is_buffer]} {
        dict set cell_kind $name buffer
    }
}

# Clock port that reaches a clock pin through buffers, inverters and clock
# gates, with "/fall" where it arrives inverted
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "[$bterm getName]/fall" : [$bterm getName]}]
            }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![dict exists $::cell_kind $master]} {
            error "the clock of [[$iterm getInst] getName] passes through $master"
        }
        switch [dict get $::cell_kind $master] {
            gate     { set net [[$inst findITerm CLK] getNet] }
            buffer   { set net [[$inst findITerm A] getNet] }
            inverter { set net [[$inst findITerm A] getNet]; set inverted [expr {!$inverted}] }
        }
    }
    error "no clock port reaches [[$iterm getInst] getName]"
}

set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![[$inst getMaster] isSequential]} {
        continue
    }
    set domain [clock_root [$inst findITerm CLK]]
    set box [$inst getBBox]
    lappend flops [list $inst $domain [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict incr domains $domain
}
dict for {domain count} $domains {
    puts [format "scan flops on %-18s %6d" $domain $count]
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
# The smaller clock domains come first, so that the APB flops stand together
# at the start of the first chain and one lockup latch leads into the core
# flops. The core flops follow from north to south, so that each chain holds
# one band of the die.
set order {}
foreach domain [lsort -command {apply {{a b} {
        expr {[dict get $::domains $a] - [dict get $::domains $b]}}}} [dict keys $domains]] {
    set members [lsearch -all -inline -index 1 -exact $flops $domain]
    set order [concat $order [lsort -integer -decreasing -index 3 $members]]
}

# Flops of one band from west to east along its north half and back along
# its south half, in columns of five microns walked up and down, so that
# the chain starts and ends near the scan pins on the west edge
proc walk_band {members} {
    if {[llength $members] < 2} {
        return $members
    }
    set sorted [lsort -integer -index 3 $members]
    set middle [expr {[llength $sorted] / 2}]
    set halves [list [lrange $sorted $middle end] [lrange $sorted 0 [expr {$middle - 1}]]]
    set column [expr {round(5.0 * $::dbu)}]
    set walk {}
    foreach half $halves direction {1 -1} {
        set keyed {}
        foreach member $half {
            set slot [expr {$direction * ([lindex $member 2] / $column)}]
            set y    [lindex $member 3]
            set rise [expr {$slot % 2 == 0 ? $y : -$y}]
            lappend keyed [list $slot $rise $member]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend walk [lindex $entry 2]
        }
    }
    return $walk
}

set total  [llength $order]
set length [expr {$total / $scan_chains}]
set extra  [expr {$total % $scan_chains}]
set chains {}
set first  0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {$first + $length + ($chain < $extra ? 1 : 0) - 1}]
    set slice [lrange $order $first $last]
    set walk {}
    set seen {}
    foreach member $slice {
        set domain [lindex $member 1]
        if {[lsearch -exact $seen $domain] < 0} {
            lappend seen $domain
            set walk [concat $walk [walk_band [lsearch -all -inline -index 1 -exact $slice $domain]]]
        }
    }
    lappend chains $walk
    set first [expr {$last + 1}]
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $scan_out_buffer]
set chain_file [open $results_dir/scan_chains.tsv w]
puts $chain_file "# scan_chains.tsv : generated by flow/scan_stitch.tcl from the placed design"
puts $chain_file "# Instances are named as in the netlist, without the escape. A cell whose"
puts $chain_file "# output is inverting passes the complement of its state to the next one."
puts $chain_file "chain\tposition\tinstance\tcell\tclock\tinverting"

set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in  [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
    }
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in_$chain"]
    }
    set link     [$scan_in getNet]
    set domain   ""
    set previous "NULL"
    set position 0
    foreach member [lindex $chains $chain] {
        set inst [lindex $member 0]

        # Lockup latch on the previous flop's clock, open while that clock
        # is low, so that the next domain samples a value held half a cycle
        if {$domain ne "" && [lindex $member 1] ne $domain} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $link
            $latch setLocation {*}[$previous getLocation]
            $latch setPlacementStatus PLACED
            set link [output_net $latch Q]
            puts $chain_file "$chain\t$position\tscan_lockup_$chain\t$lockup_cell\t$domain\t0"
            incr position
            incr lockups
        }

        [$inst findITerm SI] connect $link
        set link [output_net $inst QN]
        set domain [lindex $member 1]
        set previous $inst
        puts $chain_file [format "%d\t%d\t%s\t%s\t%s\t1" $chain $position \
            [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $domain]
        incr position
    }

    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $link
    $buffer setLocation {*}[$previous getLocation]
    $buffer setPlacementStatus PLACED
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect [output_net $buffer Y]
    remove_dead_logic $tie_net
    puts [format "chain %d  %5d flops %s" $chain [llength [lindex $chains $chain]] \
        [expr {$position > [llength [lindex $chains $chain]] ? "and a lockup latch" : ""}]]
}
close $chain_file
puts "lockup latches                    $lockups"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
if {![check_setup -unconstrained_endpoints -verbose]} {
    error "the stitched design has unconstrained endpoints"
}

write_db $results_dir/5_scan_stitch.odb
