# ---------------------------------------------------------------------------
# report_acs.tcl : add-compare-select loops of every engine
# ---------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source [file join $flow_dir backend_settings.tcl]
source [file join $flow_dir parasitics.tcl]

read_db $::env(DATABASE)

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Constraints and parasitics
# ---------------------------------------------------------------------------
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {$routed_nets == 0} {
    error "the database holds no routed wire"
}

# The SPEF is read again after the constraints, which time port loads right
# only then, as in report_channel.tcl
set ::clock_tree_built 1
extract_routed_parasitics $::env(SPEF)
read_flow_constraints
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# State-metric registers
# ---------------------------------------------------------------------------
# Each recursion closes its loop through one trellis step into its own
# 64-bit state register. The loop ends at the D pins, since the scan inputs
# of the same flops are chained from their neighbours.
set recursions {
    forward  forward_state_q
    backward backward_state_q
    warm-up  warm_state_q
}

set engines {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![[$inst getMaster] isSequential]
        || ![regexp {g_engine\[(\d+)\]\.u_engine\.(\w+)\[\d+\]} $name -> engine base]} {
        continue
    }
    dict for {recursion register} $recursions {
        if {$base eq $register} {
            lappend registers($engine,$recursion) $name
            dict set engines $engine 1
        }
    }
}

set stores 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [string match $window_store_name [$inst getName]]} {
        incr stores
    }
}
set engines [lsort -integer [dict keys $engines]]
if {[llength $engines] == 0} {
    error "no state-metric register found"
}
if {[llength $engines] != $stores} {
    error "state-metric registers in engines $engines, but $stores window stores"
}

# ---------------------------------------------------------------------------
# Worst loop path of each recursion
# ---------------------------------------------------------------------------
# Arcs within a cell count as cell delay, those between cells as wire
# delay. The launch clock arrival is left out, and depth counts the gates
# after the launch register.
proc pin_owner {pin} {
    set name [get_full_name $pin]
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

# The timer's own unit is the second
set ps 1e12
set rows {}
set failures {}
foreach engine $engines {
    foreach recursion [dict keys $recursions] {
        if {![info exists registers($engine,$recursion)]} {
            lappend failures "engine $engine has no $recursion state register"
            continue
        }
        set names $registers($engine,$recursion)
        set cells [get_cells $names]
        set data_pins [get_pins -quiet [lmap name $names {string cat $name /D}]]
        if {[llength $data_pins] != [llength $names]} {
            lappend failures "engine $engine has [llength $data_pins] D pins on [llength $names] $recursion registers"
            continue
        }
        set paths [find_timing_paths -from $cells -to $data_pins -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            lappend failures "engine $engine has no $recursion loop path"
            continue
        }

        set worst  [lindex $paths 0]
        set points [$worst points]
        set cell  0.0
        set wire  0.0
        set depth -1
        for {set i 1} {$i < [llength $points]} {incr i} {
            set from  [lindex $points [expr {$i - 1}]]
            set to    [lindex $points $i]
            set delay [expr {$ps * ([$to arrival] - [$from arrival])}]
            if {[pin_owner [$from pin]] eq [pin_owner [$to pin]]} {
                set cell [expr {$cell + $delay}]
                incr depth
            } else {
                set wire [expr {$wire + $delay}]
            }
        }
        set slack [expr {$ps * [$worst slack]}]
        if {$slack < 0} {
            lappend failures [format "engine %d %s loop misses by %.1f ps" $engine $recursion [expr {-$slack}]]
        }
        lappend rows [list $engine $recursion [llength $names] [llength $paths] $slack $depth $cell $wire \
            [pin_owner [[lindex $points 0] pin]] [pin_owner [$worst pin]]]
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set report [open $::env(REPORT) w]
puts $report "Add-compare-select loops at SS, [file tail $::env(SDC)], parasitics extracted from the routed wires (ps)"
puts $report ""
puts $report [format "  %-24s %s" database $::env(DATABASE)]
puts $report [format "  %-24s %d" "routed signal nets" $routed_nets]
puts $report [format "  %-24s %d" engines [llength $engines]]
puts $report [format "  %-24s %.1f" "clock period" [get_property [get_clocks clk] period]]
puts $report ""
puts $report [format "  %-6s %-9s %9s %5s %8s %5s %8s %8s  %s" \
    engine recursion registers ends slack depth cell wire "start -> end"]
foreach row $rows {
    lassign $row engine recursion count ends slack depth cell wire start end
    puts $report [format "  %-6d %-9s %9d %5d %8.1f %5d %8.1f %8.1f  %s -> %s" \
        $engine $recursion $count $ends $slack $depth $cell $wire $start $end]
}
puts $report ""
foreach failure $failures {
    puts $report "FAIL $failure"
}
if {[llength $failures] == 0} {
    set least [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 4}]]
    puts $report [format "PASS every loop of %d engines closes in one cycle, least slack %.1f ps" \
        [llength $engines] $least]
}
close $report

if {[llength $failures] > 0} {
    error "[llength $failures] add-compare-select loops failed, first: [lindex $failures 0]"
}
