# ---------------------------------------------------------------------------
# release_eco.tcl : functional change on the released layout
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir backend_settings.tcl]
source $::env(ECO_HOOKS)

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

define_corners_ss_ff
read_db $::env(START_DB)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Clock wires are estimated on the layer that the tree is routed on, as when
# the released tree was built
set_wire_rc -clock -layer $clock_wire_layer

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Released cells, with their master and place
set released {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
        dict set released [$inst getName] [list [$master getName] {*}[$inst getLocation]]
    }
}
puts "released cells without fill: [dict size $released]"

# ---------------------------------------------------------------------------
# Room under each released clock net
# ---------------------------------------------------------------------------
# Load added to a released clock net delays every register below it, and the
# latest of them set the tree's skew. On the routed wires of the release,
# each net's room is how much later its latest register may come before it
# passes the release's latest register, at SS and at FF. An SRAM may come
# no later than its clock advance allows. New loads are charged against
# this room, along the whole path from the root.
set tree_buffers [lsort -unique [concat $clock_buffers $clock_root_buffer $gated_clock_buffer $sram_tap_buffer \
    $clock_leaf_sizes]]
extract_parasitics -ext_model_file $platform_dir/$extraction_rules -for_timing

set tree_children {}
set tree_parent   {}
set tree_sinks    {}
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        if {[$net getName] ne "clk"} {
            continue
        }
    } else {
        set master [[$driver getInst] getMaster]
        if {[$master getName] ni $tree_buffers && ![string match ICG* [$master getName]]} {
            continue
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set sink_master [$inst getMaster]
        if {[$sink_master getName] in $tree_buffers} {
            set output [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* [$sink_master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
        } else {
            set output "NULL"
        }
        if {$output ne "NULL"} {
            dict lappend tree_children [$net getName] [$output getName]
            dict set tree_parent [$output getName] [$net getName]
        } elseif {[$sink_master isBlock] || ([$sink_master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
            dict lappend tree_sinks [$net getName] [$iterm getInst]
        }
    }
}

# The tree of clk alone
set clock_nets {}
set pending {clk}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set clock_nets $net 1
    if {[dict exists $tree_children $net]} {
        lappend pending {*}[dict get $tree_children $net]
    }
}
set tree_sinks [dict filter $tree_sinks script {net insts} {dict exists $clock_nets $net}]

set released_arrivals {}
foreach scene {ss ff} {
    set latest($scene) -1e9
    set sum($scene) 0.0
}
set register_count 0
dict for {net insts} $tree_sinks {
    foreach inst $insts {
        set pin [get_pins "[$inst getName]/[expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]"]
        set arrivals [list [clock_arrival $pin clk ss] [clock_arrival $pin clk ff]]
        dict set released_arrivals [plain [$inst getName]] $arrivals
        if {![[$inst getMaster] isBlock]} {
            incr register_count
            foreach scene {ss ff} arrival $arrivals {
                set latest($scene) [expr {max($latest($scene), $arrival)}]
                set sum($scene) [expr {$sum($scene) + $arrival}]
            }
        }
    }
}
set sram_latest_ff [expr {$sum(ff) / $register_count - $sram_advance_ff - $clock_room_margin}]

# Lateness of the registers on each net itself, against those limits
set tree_late {}
dict for {net insts} $tree_sinks {
    set late {-1e9 -1e9}
    foreach inst $insts {
        lassign [dict get $released_arrivals [plain [$inst getName]]] arrival_ss arrival_ff
        if {[[$inst getMaster] isBlock]} {
            set here [list -1e9 [expr {$arrival_ff - $sram_latest_ff}]]
        } else {
            set here [list [expr {$arrival_ss - $latest(ss)}] [expr {$arrival_ff - $latest(ff)}]]
        }
        set late [lmap a $late b $here {expr {max($a, $b)}}]
    }
    dict set tree_late $net $late
}

puts [format "released clock tree: %d nets, latest register at SS %.1f ps, at FF %.1f ps" \
    [llength [lsort -unique [concat [dict keys $tree_children] [dict keys $tree_sinks]]]] $latest(ss) $latest(ff)]

# Charges (ps at SS and FF) of the new loads, by net
set tree_charge {}

proc charge_of {net} {
    if {[dict exists $::tree_charge $net]} {
        return [dict get $::tree_charge $net]
    }
    return {0 0}
}

proc add_charge {net amount {sign 1}} {
    dict set ::tree_charge $net [lmap a [charge_of $net] b $amount {expr {$a + $sign * $b}}]
}

# Latest register below a net, with the charges below it
proc lateness_below {net} {
    set late {-1e9 -1e9}
    if {[dict exists $::tree_late $net]} {
        set late [dict get $::tree_late $net]
    }
    if {[dict exists $::tree_children $net]} {
        foreach child [dict get $::tree_children $net] {
            set below [lmap a [lateness_below $child] b [charge_of $child] {expr {$a + $b}}]
            set late [lmap a $late b $below {expr {max($a, $b)}}]
        }
    }
    return $late
}

# Lateness below a net once it takes one more load, with the charges above
proc lateness_with {net amount} {
    set late [lmap a [lateness_below $net] b $amount {expr {$a + $b}}]
    set step $net
    while {$step ne ""} {
        set late [lmap a $late b [charge_of $step] {expr {$a + $b}}]
        set step [expr {[dict exists $::tree_parent $step] ? [dict get $::tree_parent $step] : ""}]
    }
    return $late
}

proc has_room {net amount} {
    if {![dict exists $::tree_parent $net] && ![dict exists $::tree_children $net]} {
        return 0
    }
    foreach late [lateness_with $net $amount] {
        if {$late > 0} {
            return 0
        }
    }
    return 1
}

# ---------------------------------------------------------------------------
# New netlist
# ---------------------------------------------------------------------------
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

take_netlist $::env(ECO_NETLIST)

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        lappend added $inst
    }
}
set removed [expr {[dict size $released] + [llength $added] - [llength [$block getInsts]]}]
puts "cells added by the new netlist: [llength $added], removed: $removed"

# Released cells that the new netlist gave another master are placed again
# like new cells
set retyped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name] && [lindex [dict get $released $name] 0] ne [[$inst getMaster] getName]} {
        dict set retyped $name 1
        puts "cell of another master in the new netlist: $name ([lindex [dict get $released $name] 0] to [[$inst getMaster] getName])"
    }
}

# Nets whose pins the edits below change, routed again at the end
set touched {}
proc mark_touched {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# ---------------------------------------------------------------------------
# New registers on the clock tree
# ---------------------------------------------------------------------------
# A new register first sits on the net that the netlist gave it, often a
# trunk. It moves to the nearest leaf of the same gate or port that has room.
# Where no leaf has room, a copy of the leaf driver on the same level takes
# a group of them, so that their latency matches their neighbours'.
proc clock_gate_cell {master} {
    return [string match ICG* $master]
}

# Gate, port or macro pin at the top of the clock net, through tree buffers
proc clock_source {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return "port:[[lindex [$net getBTerms] 0] getName]"
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "none"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni $::tree_buffers} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc sinks_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr count
        }
    }
    return $count
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![clock_gate_cell [$master getName]] && ![$master isBlock]}]
}

# Leaves: nets of tree buffers that drive registers, by source
set leaves {}
set leaf_limit 0
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tree_buffers} {
        continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]
                && [dict exists $released [[$iterm getInst] getName]]} {
            incr registers
        }
    }
    if {$registers == 0} {
        continue
    }
    set leaf_limit [expr {max($leaf_limit, $registers)}]
    dict lappend leaves [clock_source $net] $net
}
puts "released leaves: [llength [concat {*}[dict values $leaves]]], most registers on one: $leaf_limit"

# New registers stand wherever the rows had room, often spread further than
# a released leaf's, so a new leaf takes half as many to keep its slew
set new_leaf_limit [expr {$leaf_limit / 2}]

set new_registers {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
    if {[is_register $inst]} {
        lappend new_registers $inst
    }
}

set homeless {}
foreach inst $new_registers {
    set pin    [$inst findITerm CLK]
    set net    [$pin getNet]
    set source [clock_source $net]
    lassign [center $inst] x y
    set best "NULL"
    set best_distance 0
    if {[dict exists $leaves $source]} {
        foreach leaf [dict get $leaves $source] {
            if {[sinks_of $leaf] >= $leaf_limit || ![has_room [$leaf getName] $clock_flop_charge]} {
                continue
            }
            lassign [center [[driver_of $leaf] getInst]] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "NULL" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} {
        dict lappend homeless $source $inst
        continue
    }
    if {$best ne $net} {
        mark_touched $net
        $pin disconnect
        $pin connect $best
        mark_touched $best
    }
    add_charge [$best getName] $clock_flop_charge
}

# Groups without a leaf get a gate of their own: a released gate is copied,
# with its enable and clock, and a new gate is taken as it is. Each gets a
# root buffer like the released gated branches, with leaves below it where
# its registers need more than one. Their depth in the tree is matched to
# the released registers once the cells are placed.
proc clock_buffer {master input name x y} {
    set buffer [odb::dbInst_create $::block $master $name]
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $::block "clknet_[string range $name 7 end]"]
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    mark_touched $input
    mark_touched $output
    return $output
}

proc centroid {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

proc move_clock_pin {inst net} {
    set pin [$inst findITerm CLK]
    mark_touched [$pin getNet]
    $pin disconnect
    $pin connect $net
    mark_touched $net
}

set copies    0
set new_gates {}
foreach inst $added {
    if {[clock_gate_cell [[$inst getMaster] getName]]} {
        lappend new_gates $inst
    }
}
dict for {source members} $homeless {
    set groups [expr {([llength $members] + $new_leaf_limit - 1) / $new_leaf_limit}]
    if {[string match port:* $source]} {
        # A full leaf of the port's tree gets a sibling
        set model  [[driver_of [lindex [dict get $leaves $source] 0]] getInst]
        set master [$model getMaster]
        set parent [[$model findITerm A] getNet]
    } else {
        set gate [$block findInst $source]
        if {[dict exists $released $source]} {
            set copy [odb::dbInst_create $block [$gate getMaster] "clkgate_eco_$copies"]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            [$copy findITerm GCLK] connect [odb::dbNet_create $block "clknet_gate_eco_$copies"]
            $copy setLocation {*}[centroid $members]
            $copy setPlacementStatus PLACED
            lappend new_gates $copy
            puts "clock gate [$copy getName] copies $source for [llength $members] new registers"
            set gate $copy
        }
        # The gate stands beside its root buffer, as in the released branches
        $gate setLocation {*}[centroid $members]
        $gate setPlacementStatus PLACED
        set parent [clock_buffer [$db findMaster $clock_root_buffer] [[$gate findITerm GCLK] getNet] \
            "clkbuf_eco_root_$copies" {*}[centroid $members]]
        set master [$db findMaster [lindex $clock_buffers 0]]
        if {$groups == 1} {
            foreach inst $members {
                move_clock_pin $inst $parent
            }
            puts "clock root clkbuf_eco_root_$copies for [llength $members] registers of [$gate getName]"
            incr copies
            continue
        }
    }
    set keyed [lmap inst $members {
        lassign [center $inst] x y
        list [expr {$y / (20 * $::dbu)}] $x $inst
    }]
    set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
    set size [expr {([llength $ordered] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
        set group [lrange $ordered $first [expr {$first + $size - 1}]]
        set name  "clkbuf_eco_$copies"
        set leaf  [clock_buffer $master $parent $name {*}[centroid $group]]
        foreach inst $group {
            move_clock_pin $inst $leaf
        }
        incr copies
        puts "clock leaf $name for [llength $group] registers of $source"
    }
}
puts "new registers: [llength $new_registers], new clock buffers and gates: $copies"

# ---------------------------------------------------------------------------
# New flops on the scan chains
# ---------------------------------------------------------------------------
# New flops join the chains as runs, each run after the core flop nearest
# to its first member, so that a new flop mostly shifts from another new
# flop on the same branch of the tree. The chains stay within one flop of
# each other.
set chain_members {}
set chain_file [open $::env(START_CHAINS)]
while {[gets $chain_file line] >= 0} {
    if {[string match "#*" $line] || [string match "chain*" $line]} {
        continue
    }
    lassign [split $line \t] chain position instance cell clock inverting
    dict lappend chain_members $chain [list $instance $cell $clock $inverting]
}
close $chain_file

set new_flops {}
foreach inst $new_registers {
    if {[$inst findITerm SI] ne "NULL"} {
        lappend new_flops $inst
    }
}
set flop_count [llength $new_flops]
set lengths {}
dict for {chain members} $chain_members {
    dict set lengths $chain [llength [lsearch -all -inline -not -glob -index 0 $members scan_lockup_*]]
    incr flop_count [dict get $lengths $chain]
}
set share [expr {$flop_count / $scan_chains}]
set extra [expr {$flop_count % $scan_chains}]
set room {}
set rank 0
foreach chain [lsort -command {apply {{a b} {
        expr {[dict get $::lengths $b] - [dict get $::lengths $a]}}}} [dict keys $lengths]] {
    dict set room $chain [expr {$share + ($rank < $extra ? 1 : 0) - [dict get $lengths $chain]}]
    incr rank
}
puts "scan chain room: $room"

set by_plain_name {}
foreach inst [$block getInsts] {
    dict set by_plain_name [plain [$inst getName]] $inst
}

# New flops by clock branch, then in columns of five microns walked up and
# down
set keyed {}
foreach inst $new_flops {
    lassign [center $inst] x y
    set column [expr {$x / (5 * $dbu)}]
    lappend keyed [list [clock_source [[$inst findITerm CLK] getNet]] $column \
        [expr {$column % 2 == 0 ? $y : -$y}] $inst]
}
set walk [lmap entry [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lindex $entry 3
}]

set after {}
set first 0
foreach chain [lsort -integer [dict keys $room]] {
    set count [dict get $room $chain]
    if {$count <= 0} {
        continue
    }
    set run [lrange $walk $first [expr {$first + $count - 1}]]
    incr first $count
    lassign [center [lindex $run 0]] x y
    set best ""
    set best_distance 0
    foreach member [dict get $chain_members $chain] {
        lassign $member instance cell clock
        if {$clock ne "clk"} {
            continue
        }
        lassign [center [dict get $by_plain_name $instance]] ax ay
        set distance [expr {abs($ax - $x) + abs($ay - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $instance
            set best_distance $distance
        }
    }
    dict set after $best $run
    puts "chain $chain: [llength $run] new flops after $best"
}

# Stitch: the new flops go between the anchor and its successor, whose scan
# input they take over
set chain_file [open $eco_dir/scan_chains.tsv w]
puts $chain_file "# scan_chains.tsv : generated by flow/release_eco.tcl from the changed layout"
puts $chain_file "# Instances are named as in the netlist, without the escape. A cell whose"
puts $chain_file "# output is inverting passes the complement of its state to the next one."
puts $chain_file "chain\tposition\tinstance\tcell\tclock\tinverting"
set stitched 0
dict for {chain members} $chain_members {
    set order {}
    foreach member $members {
        lappend order $member
        lassign $member instance
        if {[dict exists $after $instance]} {
            foreach inst [dict get $after $instance] {
                lappend order [list [plain [$inst getName]] [[$inst getMaster] getName] clk 1 $inst]
            }
        }
    }
    set position 0
    set pending {}
    foreach member $order {
        lassign $member instance cell clock inverting inst
        if {$inst ne ""} {
            lappend pending $inst
        } elseif {[llength $pending]} {
            # The successor's scan input net feeds the first new flop
            set successor [dict get $by_plain_name $instance]
            set input [$successor findITerm SI]
            if {$input eq "NULL"} {
                set input [$successor findITerm D]
            }
            set link [$input getNet]
            mark_touched $link
            foreach new $pending {
                [$new findITerm SI] connect $link
                set link [output_net $new QN]
                mark_touched $link
                incr stitched
            }
            $input disconnect
            $input connect $link
            set pending {}
        }
        puts $chain_file "$chain\t$position\t$instance\t$cell\t$clock\t$inverting"
        incr position
    }
    if {[llength $pending]} {
        set buffer [$block findInst "scan_out_buffer_$chain"]
        set input  [$buffer findITerm A]
        set link   [$input getNet]
        mark_touched $link
        foreach new $pending {
            [$new findITerm SI] connect $link
            set link [output_net $new QN]
            mark_touched $link
            incr stitched
        }
        $input disconnect
        $input connect $link
    }
}
close $chain_file
puts "new flops stitched into the chains: $stitched of [llength $new_flops]"
if {$stitched != [llength $new_flops]} {
    error "[expr {[llength $new_flops] - $stitched}] new flops are not on a chain"
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Groups of spare gates and scan flops beside each unit, inputs and clock on
# a tie cell of their own, for a later change in metal alone
set spare_count 0
foreach {unit pattern} $spare_units {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [plain [$inst getName]]] && [is_register $inst]} {
            lappend boxes [center $inst]
        }
    }
    if {![llength $boxes]} {
        error "no register matches the unit $unit ($pattern)"
    }
    set sorted [lsort -integer -index 0 $boxes]
    for {set group 0} {$group < $spare_groups} {incr group} {
        set slice [lrange $sorted [expr {$group * [llength $sorted] / $spare_groups}] \
            [expr {($group + 1) * [llength $sorted] / $spare_groups - 1}]]
        set sum_x 0
        set sum_y 0
        foreach point $slice {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set x [expr {$sum_x / [llength $slice]}]
        set y [expr {$sum_y / [llength $slice]}]
        set prefix "spare_${unit}_${group}"
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "${prefix}_tie"]
        set low [odb::dbNet_create $block "${prefix}_low"]
        [$tie findITerm L] connect $low
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        set index 0
        foreach {cell count} $spare_mix {
            for {set k 0} {$k < $count} {incr k} {
                set spare [odb::dbInst_create $block [$db findMaster $cell] "${prefix}_$index"]
                foreach iterm [$spare getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                $spare setLocation $x $y
                $spare setPlacementStatus PLACED
                incr index
                incr spare_count
            }
        }
    }
}
puts "spare cells: $spare_count"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Released cells are held, resized ones too, while new cells find legal
# sites beside them
proc hold_released {} {
    set held {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::released $name] && ![dict exists $::retyped $name] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}

proc free_released {held} {
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}

proc legalize {} {
    set held [hold_released]
    detailed_placement
    free_released $held
    check_placement -verbose
}

legalize

# ---------------------------------------------------------------------------
# Depth of the new gates in the clock tree
# ---------------------------------------------------------------------------
# Each new gate moves to the net of the port's tree whose arrival brings
# its registers to the mean arrival of the released registers at FF, where
# hold is judged, among nets near it. A second round corrects the first.
estimate_parasitics -placement

proc slow_arrival {pin} {
    return [clock_arrival $pin clk ff]
}

proc gate_registers {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in $::tree_buffers} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[is_register $inst]} {
                lappend pins [get_pins "[$inst getName]/CLK"]
            }
        }
    }
    return $pins
}

proc mean_of {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [slow_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set released_plain {}
dict for {name record} $released {
    dict set released_plain [plain $name] 1
}
set released_pins {}
foreach pin [register_clock_pins clk] {
    if {[dict exists $released_plain [get_full_name [get_cells -of_objects $pin]]]} {
        lappend released_pins $pin
    }
}
set target [mean_of $released_pins]
puts [format "mean clock arrival of %d released registers at FF: %.1f ps" [llength $released_pins] $target]


# Leaves of one gate reach their registers at different times, the nearer
# ones earlier. Between the rounds each new leaf takes the size that brings
# its registers nearest to the released mean.
proc leaf_registers {leaf} {
    set pins {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
            lappend pins [get_pins "[[$iterm getInst] getName]/CLK"]
        }
    }
    return $pins
}


proc size_leaves {} {
    foreach inst [$::block getInsts] {
        if {![string match clkbuf_eco_\[0-9\]* [$inst getName]]} {
            continue
        }
        set pins [leaf_registers $inst]
        set best ""
        set best_error 0
        foreach cell $::clock_leaf_sizes {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set error [expr {abs([mean_of $pins] - $::target)}]
            if {$best eq "" || $error < $best_error} {
                set best $cell
                set best_error $error
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $best]
        puts [format "clock leaf %s: %s, registers %.1f ps from the mean" [$inst getName] $best $best_error]
        if {$best_error > $::clock_leaf_tolerance} {
            lappend ::far_leaves $inst
        }
    }
    estimate_parasitics -placement
}

# A leaf that no size brings near the mean gets a copy of its gate beside
# it, which the second round moves to a tap of its own
proc split_far_leaves {} {
    set count 0
    set siblings {}
    foreach leaf $::far_leaves {
        dict incr siblings [[[$leaf findITerm A] getNet] getName]
    }
    foreach leaf $::far_leaves {
        set input [[$leaf findITerm A] getNet]

        # The last leaf on a net stays with its gate, which the rounds move
        set others 0
        foreach iterm [$input getITerms] {
            if {[$iterm isInputSignal]} {
                incr others
            }
        }
        if {[dict get $siblings [$input getName]] >= $others} {
            dict incr siblings [$input getName] -1
            continue
        }
        set source [[driver_of $input] getInst]
        while {[[$source getMaster] getName] in $::tree_buffers} {
            set source [[driver_of [[$source findITerm A] getNet]] getInst]
        }
        set copy [odb::dbInst_create $::block [$source getMaster] "clkgate_eco_leaf_$count"]
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set output [odb::dbNet_create $::block "clknet_gate_eco_leaf_$count"]
        [$copy findITerm GCLK] connect $output
        $copy setLocation {*}[$leaf getLocation]
        $copy setPlacementStatus PLACED
        mark_touched $input
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $output
        mark_touched $output
        lappend ::new_gates $copy
        puts "clock leaf [$leaf getName] gets gate [$copy getName], a copy of [$source getName]"
        incr count
    }
    if {$count} {
        legalize
        estimate_parasitics -placement
    }
}

set far_leaves {}

# Taps and their arrivals at SS and FF, on the present parasitics
proc clock_taps {} {
    set taps {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $::tree_buffers || $master eq $::sram_tap_buffer || ![dict exists $::released [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {[clock_source $net] ne "port:clk"} {
            continue
        }
        set pin [get_pins "[$inst getName]/Y"]
        lappend taps [list $net [clock_arrival $pin clk ss] [clock_arrival $pin clk ff] {*}[center $inst]]
    }
    return $taps
}

# Earliest and latest released register at SS and at FF
proc released_band {} {
    set band {}
    foreach scene {ss ff} {
        set arrivals [lmap pin $::released_pins {clock_arrival $pin clk $scene}]
        lappend band [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
    }
    return $band
}

# How far a gate's registers, shifted by the given amounts, lie outside the
# released band, and how far their mean lies off its middle at SS and FF
proc band_fit {spans shift_ss shift_ff} {
    set outside 0.0
    set middles {}
    foreach {scene shift floor ceiling margin} [list \
            ss $shift_ss [lindex $::band 0] [lindex $::band 1] $::clock_band_margin_ss \
            ff $shift_ff [lindex $::band 2] [lindex $::band 3] $::clock_band_margin_ff] {
        lassign [dict get $spans $scene] low mean high
        set outside [expr {$outside + max(0.0, $floor + $margin - $low - $shift)
            + max(0.0, $high + $shift - $ceiling + $margin)}]
        lappend middles [expr {abs($mean + $shift - ($floor + $ceiling) / 2.0)}]
    }
    return [list $outside {*}$middles]
}

# Earliest, mean and latest arrival of some registers at SS and FF
proc spans_of {pins} {
    set spans {}
    foreach scene {ss ff} {
        set arrivals [lmap pin $pins {clock_arrival $pin clk $scene}]
        dict set spans $scene [list [tcl::mathfunc::min {*}$arrivals] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
    }
    return $spans
}

proc band_cost {fit} {
    lassign $fit outside middle_ss middle_ff
    return [expr {$::clock_band_weight * $outside + $middle_ss + $middle_ff}]
}

# Moves each new gate whose registers lie outside the released band, or
# further than the tolerance from its middle at FF, to the tap with room
# that brings them nearest to the middle
proc match_gates {label taps tolerance} {
    set ::band [released_band]
    puts [format "%s, released registers at SS %.1f to %.1f ps, at FF %.1f to %.1f ps" $label {*}$::band]
    foreach gate $::new_gates {
        # A tap feeds one new gate at most
        set taken {}
        foreach other $::new_gates {
            if {$other ne $gate} {
                dict set taken [[[$other findITerm CLK] getNet] getName] 1
            }
        }
        set pins  [gate_registers $gate]
        set clock [get_pins "[$gate getName]/CLK"]
        set spans [spans_of $pins]
        foreach scene {ss ff} {
            set at($scene) [clock_arrival $clock clk $scene]
        }
        set current [[$gate findITerm CLK] getNet]
        set charged [dict exists $::gate_taps [$gate getName]]
        lassign [band_fit $spans 0 0] outside middle_ss middle_ff
        if {$charged && $outside == 0 && $middle_ff <= $tolerance} {
            continue
        }
        if {$charged} {
            add_charge {*}[dict get $::gate_taps [$gate getName]] -1
        }

        # The wire to the gate loads the tap's net along with its pin
        lassign [center $gate] x y
        set best ""
        set best_cost 0
        foreach tap $taps {
            lassign $tap net arrival_ss arrival_ff tx ty
            set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($::dbu)}]
            if {[dict exists $taken [$net getName]] || $distance > $::clock_tap_reach} {
                continue
            }
            set charge [lmap base $::clock_gate_charge wire $::clock_wire_charge {expr {$base + $wire * $distance}}]
            if {![has_room [$net getName] $charge]} {
                continue
            }
            set fit  [band_fit $spans [expr {$arrival_ss - $at(ss)}] [expr {$arrival_ff - $at(ff)}]]
            set cost [expr {[band_cost $fit] + $::clock_tap_distance_cost * $distance}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $net $arrival_ss $arrival_ff $charge]
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            error "no clock tap within $::clock_tap_reach um has room for [$gate getName]"
        }
        lassign $best net arrival_ss arrival_ff charge
        if {$net ne $current} {
            move_clock_pin $gate $net
        }
        add_charge [$net getName] $charge
        dict set ::gate_taps [$gate getName] [list [$net getName] $charge]
        puts [format "%s, clock gate %s: registers at SS %.1f to %.1f ps, at FF %.1f to %.1f ps, on %s (SS %.1f, FF %.1f ps), cost %.1f" \
            $label [$gate getName] [lindex [dict get $spans ss] 0] [lindex [dict get $spans ss] 2] \
            [lindex [dict get $spans ff] 0] [lindex [dict get $spans ff] 2] [$net getName] $arrival_ss $arrival_ff $best_cost]
    }
}

set gate_taps {}

# Registers below a clock net, through tree buffers
proc branch_registers {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $::tree_buffers} {
            lappend pins {*}[branch_registers [[$inst findITerm Y] getNet]]
        } elseif {[is_register $inst]} {
            lappend pins [get_pins "[$inst getName]/CLK"]
        }
    }
    return $pins
}

# On routed wires each new gate and buffer of the new branches, from the top
# down, takes the size that brings its registers nearest the released band.
# Only the resized cells move, and their nets are routed again.
proc size_branches_routed {} {
    set ::band [released_band]
    set roots  {}
    set leaves {}
    foreach inst [$::block getInsts] {
        if {[string match clkbuf_eco_root_* [$inst getName]]} {
            lappend roots $inst
        } elseif {[string match clkbuf_eco_\[0-9\]* [$inst getName]]} {
            lappend leaves $inst
        }
    }
    set resized {}
    foreach {insts sizes output} [list $::new_gates $::clock_gate_sizes GCLK $roots $::clock_leaf_sizes Y \
            $leaves $::clock_leaf_sizes Y $leaves $::clock_leaf_sizes Y] {
        foreach inst $insts {
            set pins [branch_registers [[$inst findITerm $output] getNet]]
            if {![llength $pins]} {
                continue
            }
            set original [[$inst getMaster] getName]
            set best ""
            set best_cost 0
            foreach cell $sizes {
                $inst swapMaster [[ord::get_db] findMaster $cell]
                set cost [band_cost [band_fit [spans_of $pins] 0 0]]
                if {$best eq "" || $cost < $best_cost} {
                    set best $cell
                    set best_cost $cost
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $best]
            if {$best ne $original} {
                lappend resized $inst
                puts [format "routed, clock cell %s: %s to %s, cost %.1f" [$inst getName] $original $best $best_cost]
            }
        }
    }
    set resized [lsort -unique $resized]
    if {![llength $resized]} {
        return
    }
    set free {}
    foreach inst $resized {
        dict set free [$inst getName] 1
    }
    set held {}
    foreach inst [$::block getInsts] {
        if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach inst $resized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                mark_touched $net
            }
        }
    }
}

# The SRAM taps stay as they are, since they set the SRAMs' clock advance
set taps [clock_taps]
match_gates "placement, round 1" $taps 0
estimate_parasitics -placement
size_leaves
split_far_leaves
match_gates "placement, round 2" $taps 0
estimate_parasitics -placement

# New nets get their global routes before the repair times them
global_route -end_incremental
write_db $eco_dir/eco_placed.odb

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
global_route -start_incremental
estimate_parasitics -global_routing

# The global routes time the new branches closer to their routed wires than
# the placement did, which a last round corrects
match_gates "global route" [clock_taps] $clock_leaf_tolerance
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1

# Released cells keep their places: no moves, removals or rebuilt cones, and
# a resized cell keeps its footprint. Cells are not made smaller.
set keep_places {-skip_cell_moves -skip_buffer_removal -skip_remap -skip_placing_again -skip_size_down
    -match_cell_footprint}
# The new branches keep the sizes that matched their depth
set branch_cells {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_eco_* [$inst getName]] || [string match clkgate_eco_* [$inst getName]]} {
        lappend branch_cells $inst
    }
}
foreach gate $new_gates {
    lappend branch_cells $gate
}
foreach inst [lsort -unique $branch_cells] {
    $inst setDoNotTouch 1
}

set held [hold_released]
repair_design -match_cell_footprint
repair_setup $setup_margin_change {*}$keep_places
report_checks -path_delay min -scenes ff -group_path_count 30 -format end -digits 1
if {[sta::worst_slack -min] < $hold_margin_eco} {
    repair_timing -hold -hold_margin $hold_margin_eco -hold_missed_only {*}$keep_places
}
free_released $held
foreach inst [lsort -unique $branch_cells] {
    $inst setDoNotTouch 0
}
legalize

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
        continue
    }
    if {[dict exists $released $name]
            && [dict get $released $name] eq [list [$master getName] {*}[$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            mark_touched $net
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "cells added, resized or moved: $changed, nets whose wires are routed again: $rerouted"

global_route -end_incremental
detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $eco_dir/route.drc.rpt \
    -verbose 1

# ---------------------------------------------------------------------------
# Routed correction of the new branches
# ---------------------------------------------------------------------------
# The estimates price the upper levels of the released tree differently from
# the routed wires, so a gate hung high in it lands off the mean. On the
# extracted wires each gate still off by more than the tolerance moves once
# more, and the two nets whose pins change are routed again.
extract_parasitics -ext_model_file $platform_dir/$extraction_rules -for_timing
set target [mean_of $released_pins]
puts [format "routed mean clock arrival of the released registers at FF: %.1f ps" $target]

set touched {}
global_route -start_incremental
match_gates "routed" [clock_taps] $clock_leaf_tolerance
size_branches_routed
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets routed again after the correction: [dict size $touched]"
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

# Released cells that the change removed or placed again, for the frozen
# layout's exceptions
set changes [open $eco_dir/released_changes.txt w]
dict for {name record} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts $changes "removed\t[plain $name]"
    } elseif {[dict exists $retyped $name]} {
        puts $changes "placed again\t[plain $name]"
    }
}
close $changes

write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog $eco_dir/final.v

# ---------------------------------------------------------------------------
# Routed timing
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

# Released registers against their arrivals in the release
set latest_now {-1e9 -1e9}
set rise_most  {-1e9 -1e9}
foreach pin $released_pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $released_arrivals $name]} {
        continue
    }
    set now [list [clock_arrival $pin clk ss] [clock_arrival $pin clk ff]]
    set latest_now [lmap a $latest_now b $now {expr {max($a, $b)}}]
    set rise_most  [lmap a $rise_most b $now c [dict get $released_arrivals $name] {expr {max($a, $b - $c)}}]
}
puts [format "released registers: latest at SS %.1f ps (release %.1f), at FF %.1f ps (release %.1f); most delayed by %.1f ps at SS, %.1f ps at FF" \
    [lindex $latest_now 0] $latest(ss) [lindex $latest_now 1] $latest(ff) {*}$rise_most]
