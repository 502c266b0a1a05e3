# ---------------------------------------------------------------------------
# place_detail.tcl : repair, legal placement and placed views
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $results_dir/5_scan_stitch.odb
read_flow_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Each group stands at the centre of one half of its unit's registers, west
# and east, and the legal placement below finds it free sites there. The
# spare flops stay on no chain and no clock tree, and only the gates are
# held, since the tree builder stops on a held flop.
set block [ord::get_db_block]
set db    [ord::get_db]

proc register_centers {block pattern} {
    set centers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
        }
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            set box [$inst getBBox]
            lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $centers
}

set units $spare_units
for {set engine 0} {[llength [register_centers $block $spare_scope[format $spare_engine_pattern $engine]]]} \
        {incr engine} {
    lappend units engine$engine [format $spare_engine_pattern $engine]
}

set spare_count 0
foreach {unit pattern} $units {
    set centers [lsort -integer -index 0 [register_centers $block $spare_scope$pattern]]
    if {![llength $centers]} {
        error "no register matches the unit $unit ($spare_scope$pattern)"
    }
    for {set group 0} {$group < $spare_groups} {incr group} {
        set half [lrange $centers [expr {$group * [llength $centers] / $spare_groups}] \
            [expr {($group + 1) * [llength $centers] / $spare_groups - 1}]]
        set sum_x 0
        set sum_y 0
        foreach point $half {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set x [expr {$sum_x / [llength $half]}]
        set y [expr {$sum_y / [llength $half]}]

        set prefix "spare_${unit}_${group}"
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "${prefix}_tie"]
        set low [odb::dbNet_create $block "${prefix}_low"]
        [$tie findITerm L] connect $low
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED

        set index 0
        foreach {cell count} $spare_mix {
            for {set copy 0} {$copy < $count} {incr copy} {
                set spare [odb::dbInst_create $block [$db findMaster $cell] "${prefix}_$index"]
                foreach iterm [$spare getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                $spare setLocation $x $y
                $spare setPlacementStatus PLACED
                if {![[$spare getMaster] isSequential]} {
                    $spare setDoNotTouch 1
                }
                incr index
                incr spare_count
            }
        }
    }
}
puts "spare cells: $spare_count in [expr {[llength $units] / 2 * $spare_groups}] groups"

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
