# ---------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock taps and timing repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir backend_settings.tcl]

define_corners_ss_ff
read_db $::env(PLACED_DB)
read_flow_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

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

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# A port that meets logic gets one buffer, so that the port sees the
# buffer's load and drive alone. Buffers and inverters already there serve,
# and are held like the new ones, since the later timing repair may
# otherwise remove them and leave the port on logic.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set port_buffers {}
set port_cells_held 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        if {[kind_of [$iterm getInst]] ni {is_buffer is_inverter}} {
            incr logic
        }
    }
    if {$logic == 0} {
        foreach iterm [$net getITerms] {
            [$iterm getInst] setDoNotTouch 1
            incr port_cells_held
        }
        continue
    }
    if {[$bterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] > 1} {
        error "output [$bterm getName] also feeds logic inside the block"
    }
    lappend port_buffers [insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer \
        -buffer_name port_buffer -net_name port_net]
}
set_dont_touch $port_buffers
puts "ports given a buffer: [llength $port_buffers], port buffers and inverters already there held: $port_cells_held"

# ---------------------------------------------------------------------------
# SRAM clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers. They are tapped from the register tree below.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set pin [$inst findITerm clk]
        if {[[$pin getNet] getName] ne "clk"} {
            error "[$inst getName] is not clocked by clk"
        }
        $pin disconnect
        lappend srams $inst
    }
}
puts "SRAM clock pins taken off the tree: [llength $srams]"

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
report_cts

# ---------------------------------------------------------------------------
# Gated clocks without a tree
# ---------------------------------------------------------------------------
# A gate that drives registers directly is given one buffer, so that every
# register is clocked through a tree
set mended 0
foreach inst [$block getInsts] {
    if {[kind_of $inst] ne "is_clock_gate"} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set registers 0
    foreach load [$gated getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
            incr registers
        }
    }
    if {$registers == 0} {
        continue
    }
    if {$registers > $small_gated_clock} {
        error "[$inst getName] drives $registers registers with no tree"
    }
    insert_buffer -net [get_nets [$gated getName]] -buffer_cell $gated_clock_buffer \
        -buffer_name gated_clock_buffer -net_name gated_clock
    incr mended
}
puts "gated clocks given a buffer: $mended"

# ---------------------------------------------------------------------------
# Clock gate feeds
# ---------------------------------------------------------------------------
# The tree builder hangs clock gates on its upper nets, some far from the
# buffer that drives them. Such a gate sees a slow edge and its registers
# come late, so it gets a buffer of its own near it.
estimate_parasitics -placement

set gate_feeds 0
foreach inst [$block getInsts] {
    if {[kind_of $inst] ne "is_clock_gate"} {
        continue
    }
    set clock_pin [get_pins [$inst getName]/CLK]
    set slew [late_slew $clock_pin ss]
    if {$slew <= $gate_feed_slew} {
        continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "the clock of [$inst getName] has no driving cell"
    }
    lassign [[$inst findITerm CLK] getAvgXY] found gate_x gate_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set x [expr {($driver_x + $gate_feed_share * ($gate_x - $driver_x)) / double($dbu)}]
    set y [expr {($driver_y + $gate_feed_share * ($gate_y - $driver_y)) / double($dbu)}]
    insert_buffer -load_pins $clock_pin -buffer_cell $gate_feed_buffer -location [list $x $y] \
        -buffer_name gate_feed -net_name gate_feed_net
    incr gate_feeds
    puts [format "gate feed for %-64s slew %5.1f ps at SS" [string map {\\ {}} [$inst getName]] $slew]
}
puts "clock gates given a feed: $gate_feeds"

# ---------------------------------------------------------------------------
# SRAM clock taps
# ---------------------------------------------------------------------------
estimate_parasitics -placement

set register_pins [register_clock_pins clk]
foreach scene {ss ff} {
    set sum 0.0
    foreach pin $register_pins {
        set sum [expr {$sum + [clock_arrival $pin clk $scene]}]
    }
    set register_mean($scene) [expr {$sum / [llength $register_pins]}]
}

# Nets of the ungated clk tree, each with the arrival at its driver
set tree_nets {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [kind_of $inst] ne "is_buffer"} {
            continue
        }
        set output [$inst findITerm Y]
        set advance [expr {$register_mean(ff) - [clock_arrival [get_pins [$inst getName]/Y] clk ff]}]
        lappend tree_nets [list $advance [$output getNet]]
        lappend pending [$output getNet]
    }
}
set tree_nets [lsort -real -index 0 $tree_nets]

# Each SRAM gets a buffer beside its clock pin. It is driven from the latest
# tree net within reach that still leaves the aimed advance at the SRAM.
# Gated nets are never used, since the SRAMs run on every edge.
set taps {}
foreach sram $srams {
    set pin  [$sram findITerm clk]
    set name [$sram getName]
    lassign [$pin getAvgXY] found pin_x pin_y
    set box  [$sram getBBox]
    set side [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
    set tap_x [expr {double($pin_x) / $dbu + $side * ($macro_halo + 1.0)}]
    set tap_y [expr {double($pin_y) / $dbu}]

    set tap ""
    foreach candidate $tree_nets {
        lassign $candidate advance net
        set reach inf
        foreach other [$net getITerms] {
            lassign [$other getAvgXY] found x y
            set reach [expr {min($reach, (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu))}]
        }
        if {$advance < $sram_advance_aim || $reach > $sram_tap_reach} {
            continue
        }
        if {$tap eq ""} {
            $pin connect $net
            set tap [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $sram_tap_buffer \
                -location [list $tap_x $tap_y] -buffer_name sram_clock_tap -net_name sram_clock]
            set input [[$block findInst [get_full_name $tap]] findITerm A]
        } else {
            $input disconnect
            $input connect $net
        }
        estimate_parasitics -placement
        set reached [expr {$register_mean(ff) - [clock_arrival [get_pins $name/clk] clk ff]}]
        if {$reached >= $sram_advance_aim} {
            break
        }
    }
    if {$tap eq "" || $reached < $sram_advance_aim} {
        error "no clock net within $sram_tap_reach um of $name leaves $sram_advance_aim ps of advance"
    }
    lappend taps $tap
    puts [format "SRAM clock tap %-48s from %-28s advance %5.1f ps at FF" [string map {\\ {}} $name] \
        [$net getName] $reached]
}
set_dont_touch $taps

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
# The placement repair buffers scan_en. Every scan enable must still be
# reached from the port through buffers and inverters alone.
set reached 0
set pending [list [$block findNet scan_en]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        if {[kind_of $inst] in {is_buffer is_inverter}} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$load getMTerm] getName] eq "SE"} {
            incr reached
        }
    }
}
# Spare flops have their scan enable tied low until a change uses them
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {[$inst findITerm SE] ne "NULL" && [kind_of $inst] ne "is_clock_gate"} {
        incr scan_flops
    }
}
puts "scan enables reached through the scan_en tree: $reached of $scan_flops"
if {$reached != $scan_flops} {
    error "scan_en reaches $reached of $scan_flops scan enables through its tree"
}

# ---------------------------------------------------------------------------
# Constraints against the built tree
# ---------------------------------------------------------------------------
# The port budgets count from the mean register arrival, which exists only
# now
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_setup $setup_margin_cts
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
report_clock_latency -scenes ss
report_clock_latency -scenes ff
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $results_dir/7_cts.setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $results_dir/7_cts.hold.rpt
report_design_area
report_cells

write_db $results_dir/7_cts.odb
