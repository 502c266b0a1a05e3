# ---------------------------------------------------------------------------
# metal_change.tcl : spare cells rewired on a released layout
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

set block [ord::get_db_block]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc cell_record {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Every cell of the release, fill and tie cells included
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [cell_record $inst]
}
puts "released cells: [dict size $released]"

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------
set patch_path $::env(METAL_PATCH)
set patch_file [open $patch_path]
set patch_lines [split [read $patch_file] "\n"]
close $patch_file

set new_nets {}
set connections {}
set chain_inserts {}
set line_number 0
foreach line $patch_lines {
    incr line_number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        new {
            if {[llength $fields] != 2} {
                error "$patch_path:$line_number: new takes one net"
            }
            lappend new_nets [lindex $fields 1]
        }
        connect {
            if {[llength $fields] != 4} {
                error "$patch_path:$line_number: connect takes a cell, a pin and a net"
            }
            lappend connections [lrange $fields 1 3]
        }
        chain {
            if {[llength $fields] != 4 || [lindex $fields 2] ne "after"} {
                error "$patch_path:$line_number: chain takes a cell, 'after' and a cell"
            }
            lappend chain_inserts [list [lindex $fields 1] [lindex $fields 3]]
        }
        default {
            error "$patch_path:$line_number: unknown directive [lindex $fields 0]"
        }
    }
}

foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "patch: net $name exists already"
    }
    odb::dbNet_create $block $name
}

# Nets whose pins change are routed again
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# A spare's pin may leave only a tie net, or none where it is an output. A
# released cell's pin may leave any net, and only inputs move.
set spares_used {}
foreach connection $connections {
    lassign $connection cell_name pin_name net_name
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
        error "patch: no cell $cell_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "patch: $cell_name has no pin $pin_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "patch: no net $net_name"
    }
    set old [$iterm getNet]
    set spare [string match spare_* $cell_name]
    if {$spare} {
        dict set spares_used $cell_name [[$inst getMaster] getName]
        if {$old ne "NULL"} {
            set tie 0
            foreach other [$old getITerms] {
                if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
                    set tie 1
                }
            }
            if {!$tie} {
                error "patch: $cell_name/$pin_name is on $net_name's way from [$old getName], which is no tie net"
            }
        }
    } elseif {[$iterm isOutputSignal]} {
        error "patch: $cell_name/$pin_name is an output of a released cell"
    }
    if {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                error "patch: $net_name has a driver already"
            }
        }
    }
    touch $old
    touch $net
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    puts [format "%-32s %-4s %-22s from %s" [plain $cell_name] $pin_name [plain $net_name] \
        [expr {$old eq "NULL" ? "open" : [plain [$old getName]]}]]
}

# A used spare keeps no input on a tie cell
dict for {name master} $spares_used {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "patch: $name/[[$iterm getMTerm] getName] is left open"
        }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
                error "patch: $name/[[$iterm getMTerm] getName] is still tied"
            }
        }
    }
}
puts "spares used: [dict size $spares_used]"
foreach master [lsort -unique [dict values $spares_used]] {
    puts "  $master: [llength [lsearch -all [dict values $spares_used] $master]]"
}

# Every net that the patch adds has a driver and a load
foreach name $new_nets {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        error "patch: net $name has $drivers drivers and $loads loads"
    }
}

# Nets left with their driver alone (the tie nets of the used spares and
# the outputs that moved pins left) keep it, so that every cell stays in the
# netlist, and lose their wires
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr emptied
}
puts "nets left with their driver alone: $emptied"

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------
# The held way, the default, keeps every wire of the release and adds the
# new branches: a net that the patch adds stays on the change's layers, and
# a released net that gains a pin stays within the layers that its wires
# use already. The router then moves no other net. The free and upper ways
# route every changed net anew, guided onto all signal layers or onto the
# upper ones; they are kept for comparison.
proc top_level {wire} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    set top 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        set top [expr {max($top, $level)}]
    }
    return $top
}

set routing [expr {[info exists ::env(METAL_ROUTING)] ? $::env(METAL_ROUTING) : "held"}]
set bottom_level [[[ord::get_db_tech] findLayer [lindex [split $metal_change_layers -] 0]] getRoutingLevel]
set change_level [[[ord::get_db_tech] findLayer [lindex [split $metal_change_layers -] 1]] getRoutingLevel]
puts "changed nets routed the $routing way"
switch -- $routing {
    held {
        global_route -start_incremental
        foreach name [dict keys $touched] {
            set net [$block findNet $name]
            set top $change_level
            if {[$net getWire] ne "NULL"} {
                set top [expr {max($top, [top_level [$net getWire]])}]
            }
            hold_net_layers [plain $name] M$bottom_level-M$top
        }
    }
    free - upper {
        set_routing_layers -signal [expr {$routing eq "free" ? $signal_layers : $upper_signal_layers}] \
            -clock $clock_layers
        global_route -start_incremental
        foreach name [dict keys $touched] {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    default {
        error "unknown way of routing: $routing"
    }
}
puts "nets whose wires change: [dict size $touched]"
global_route -end_incremental
detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $eco_dir/route.drc.rpt \
    -verbose 1
set faults [wiring_faults]
if {$faults > 0} {
    error "the changed wiring has $faults faults"
}

# ---------------------------------------------------------------------------
# Base layers
# ---------------------------------------------------------------------------
# No cell is added, removed, moved or given another master
set base_changes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
        puts "cell added: $name"
        incr base_changes
    } elseif {[dict get $released $name] ne [cell_record $inst]} {
        puts "cell changed: $name ([dict get $released $name] to [cell_record $inst])"
        incr base_changes
    }
}
if {[llength [$block getInsts]] != [dict size $released]} {
    puts "cells removed: [expr {[dict size $released] - [llength [$block getInsts]]}]"
    incr base_changes
}
if {$base_changes} {
    error "the change altered $base_changes cells"
}
puts "cells added, removed, moved or resized: 0"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# The release's chain file with each spare flop put in after its
# predecessor, and every position numbered again
set chain_in [open $::env(START_CHAINS)]
set rows {}
set columns {}
foreach line [split [read $chain_in] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    if {$columns eq ""} {
        set columns $fields
        continue
    }
    lappend rows $fields
}
close $chain_in
if {$columns ne {chain position instance cell clock inverting}} {
    error "chains: unexpected columns $columns in $::env(START_CHAINS)"
}

foreach insert $chain_inserts {
    lassign $insert spare predecessor
    set inst [$block findInst $spare]
    set index [lsearch -exact -index 2 $rows $predecessor]
    if {$index < 0} {
        error "chains: $predecessor is on no chain"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_name [lindex [lindex $rows $index] 4]
    set row [list [lindex [lindex $rows $index] 0] 0 $spare [[$inst getMaster] getName] $clock_name 1]
    set rows [linsert $rows [expr {$index + 1}] $row]
    puts "scan chain [lindex $row 0]: $spare after $predecessor, clocked by [$clock_net getName]"
}

set chain_file [open $eco_dir/scan_chains.tsv w]
puts $chain_file "# scan_chains.tsv : generated by flow/metal_change.tcl from the changed layout"
puts $chain_file "# Instances are named as in the netlist, without the escape. A cell whose"
puts $chain_file "# output is inverting passes the complement of its state to the next one."
puts $chain_file [join $columns "\t"]
set chain -1
foreach row $rows {
    if {[lindex $row 0] ne $chain} {
        set chain [lindex $row 0]
        set position 0
    }
    puts $chain_file [join [lreplace $row 1 1 $position] "\t"]
    incr position
}
close $chain_file

# Routed layout and the nets whose wires may differ from the release's. The
# wires of every other net are put back from the release afterwards, since
# the router may step a neighbour aside where nothing needs it.
global_connect
write_def $eco_dir/routed.def
set changed_file [open $eco_dir/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $changed_file [plain $name]
}
close $changed_file
