# ---------------------------------------------------------------------------
# eco.tcl : timing repair on the routed layout
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir backend_settings.tcl]

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

define_corners_ss_ff
read_db $results_dir/final.odb
set ::clock_tree_built 1

# The derates of the constraints are noted as they are read, so that they
# can be set again after the port paths are repaired
set derates {}
rename set_timing_derate set_timing_derate_noted
proc set_timing_derate {args} {
    lappend ::derates $args
    set_timing_derate_noted {*}$args
}
read_flow_constraints
rename set_timing_derate {}
rename set_timing_derate_noted set_timing_derate
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Routed timing before the repair
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/$extraction_rules -for_timing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# ---------------------------------------------------------------------------
# Clock balance
# ---------------------------------------------------------------------------
# The routed tree's early branches are slowed by giving their buffers a
# slower Vt of the same footprint, from the root down, as long as no
# register below passes the latest one. No wire moves. Branches that clock
# an SRAM keep their buffers, so that the SRAM clock advance stays as built.
set cell_kind {}
foreach lib_cell [get_lib_cells *] {
    foreach kind {is_clock_gate is_buffer is_inverter} {
        if {[get_property $lib_cell $kind]} {
            dict set cell_kind [get_name $lib_cell] $kind
        }
    }
}

proc kind_of {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[dict exists $::cell_kind $master] ? [dict get $::cell_kind $master] : ""}]
}

# Register clock pins below a net, through buffers and gates. A branch that
# clocks an SRAM returns a break instead.
proc branch_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::macro_master} {
            return -code break
        }
        switch -- [kind_of $inst] {
            is_buffer -
            is_inverter {
                set below [[$inst findITerm Y] getNet]
            }
            is_clock_gate {
                set below [[$inst findITerm GCLK] getNet]
            }
            default {
                set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
                if {[dict exists $::balanced $name]} {
                    lappend found $name
                }
                continue
            }
        }
        set status [catch {branch_registers $below} registers]
        if {$status == 1} {
            error $registers
        }
        if {$status == 3} {
            return -code break
        }
        lappend found {*}$registers
    }
    return $found
}

proc arrivals {names clock} {
    return [lmap name $names {clock_arrival [get_pins $name] $clock ss}]
}

dict for {clock spread} $clock_balance_spread {
    set balanced {}
    foreach pin [register_clock_pins $clock] {
        dict set balanced [get_full_name $pin] 1
    }
    set latest [tcl::mathfunc::max {*}[arrivals [dict keys $balanced] $clock]]
    set earliest_aim [expr {$latest - $spread}]
    puts [format "%s register arrivals at SS before the clock balance: latest %.1f ps, earliest aimed at %.1f ps" \
        $clock $latest $earliest_aim]

    # Buffers of the tree from the root down
    set tree_buffers {}
    set pending [list [$block findNet $clock]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            switch -- [kind_of $inst] {
                is_buffer {
                    lappend tree_buffers $inst
                    lappend pending [[$inst findITerm Y] getNet]
                }
                is_clock_gate {
                    lappend pending [[$inst findITerm GCLK] getNet]
                }
            }
        }
    }

    set slowed 0
    foreach inst $tree_buffers {
        set master [[$inst getMaster] getName]
        set first [lsearch -exact $clock_balance_vts [regsub {^.*_ASAP7_75t_} $master {}]]
        if {$first < 0} {
            continue
        }
        set status [catch {branch_registers [[$inst findITerm Y] getNet]} registers]
        if {$status == 1} {
            error $registers
        }
        if {$status == 3 || ![llength $registers]} {
            continue
        }
        set before_times [arrivals $registers $clock]
        if {[tcl::mathfunc::min {*}$before_times] >= $earliest_aim} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set base [regsub {_ASAP7_75t_\w+$} $master {}]
        set kept $master
        foreach vt [lrange $clock_balance_vts [expr {$first + 1}] end] {
            replace_cell $name [lindex [get_lib_cells */${base}_ASAP7_75t_$vt] 0]
            set times [arrivals $registers $clock]
            if {[tcl::mathfunc::max {*}$times] > $latest - $clock_balance_guard} {
                break
            }
            set kept ${base}_ASAP7_75t_$vt
            set after_times $times
        }
        replace_cell $name [lindex [get_lib_cells */$kept] 0]
        if {$kept ne $master} {
            incr slowed
            puts [format "clock balance %-56s %s, %5d registers from %.1f-%.1f to %.1f-%.1f ps" $name $kept \
                [llength $registers] [tcl::mathfunc::min {*}$before_times] [tcl::mathfunc::max {*}$before_times] \
                [tcl::mathfunc::min {*}$after_times] [tcl::mathfunc::max {*}$after_times]]
        }
    }
    set times [arrivals [dict keys $balanced] $clock]
    puts [format "%s clock buffers slowed: %d, register arrivals at SS %.1f to %.1f ps" $clock $slowed \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Cells as they stand, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

repair_design
repair_setup $setup_margin_eco

# Hold is repaired only where it misses, since the repair would otherwise pad
# every narrow end and reroute their nets
if {[sta::worst_slack -min] < $hold_margin_eco} {
    repair_timing -hold -hold_margin $hold_margin_eco
}

# ---------------------------------------------------------------------------
# Port-to-port paths
# ---------------------------------------------------------------------------
# Both ends of such a path count from the same reference register. Timed
# without clock derates, the path reads about half as far from sign-off as
# with them, and still on the safe side. Only the cells between the ports
# may change meanwhile, since every other path would read too well.
set starts [port_to_port_starts]
if {[llength $starts]} {
    set free {}
    foreach cell [port_to_port_cells $starts] {
        dict set free [get_full_name $cell] 1
    }
    set frozen {}
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch] && ![dict exists $free [string map {\\ {}} [$inst getName]]]} {
            $inst setDoNotTouch 1
            lappend frozen $inst
        }
    }
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -clock -early $kind 1.0
        set_timing_derate -clock -late $kind 1.0
    }
    report_checks -from $starts -to [all_outputs] -path_delay max -scenes ss -format end
    repair_timing -setup -setup_margin $setup_margin_eco
    report_checks -from $starts -to [all_outputs] -path_delay max -scenes ss -format end
    foreach derate $derates {
        set_timing_derate {*}$derate
    }
    foreach inst $frozen {
        $inst setDoNotTouch 0
    }
}

# Only new and resized cells move while they are legalized
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved are routed again
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "cells changed, moved or added: $changed, nets routed again: [dict size $touched]"

global_route -end_incremental
detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $eco_dir/route.drc.rpt \
    -verbose 1

# ---------------------------------------------------------------------------
# Fill and final layout files
# ---------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $eco_dir/final.drc.rpt
if {[file size $eco_dir/final.drc.rpt] > 0} {
    error "the router's check finds violations, listed in $eco_dir/final.drc.rpt"
}

write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v

# ---------------------------------------------------------------------------
# Routed timing after the repair
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/$extraction_rules -for_timing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $eco_dir/final.setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $eco_dir/final.hold.rpt
report_design_area
report_cells
