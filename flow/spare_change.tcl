# ---------------------------------------------------------------------------
# spare_change.tcl : spare cells rewired on a released layout
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir backend_settings.tcl]
source $::env(CHANGE_HOOKS)

set change_dir $::env(CHANGE_DIR)
file mkdir $change_dir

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

proc tie_net {net} {
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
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
# new NET              a net that the change adds
# connect CELL PIN NET a spare's pin, or an input of a released cell, joins NET
set patch_path $::env(CHANGE_PATCH)
set patch_file [open $patch_path]
set patch_lines [split [read $patch_file] "\n"]
close $patch_file

set new_nets {}
set connections {}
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

# A spare's input may leave only its tie net, and its output no net. A
# released cell may move only an input. The spares and the port buffers'
# nets are held against repair, so the hold is lifted for the connection
# alone.
set spares_used {}
set held_again {}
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
    if {[regexp {(^|\.)spare_} $cell_name]} {
        dict set spares_used $cell_name [[$inst getMaster] getName]
        if {$old ne "NULL" && ![tie_net $old]} {
            error "patch: $cell_name/$pin_name leaves [$old getName], which is no tie net"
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
    foreach object [list $inst $net $old] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held_again $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held_again {
        $object setDoNotTouch 1
    }
    set held_again {}
    puts [format "%-40s %-4s %-28s from %s" [plain $cell_name] $pin_name [plain $net_name] \
        [expr {$old eq "NULL" ? "open" : [plain [$old getName]]}]]
}

# A used spare keeps no input on its tie cell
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
        if {[tie_net $net]} {
            error "patch: $name/[[$iterm getMTerm] getName] is still tied"
        }
    }
}
puts "spares used: [dict size $spares_used]"
foreach master [lsort -unique [dict values $spares_used]] {
    puts "  $master: [llength [lsearch -all [dict values $spares_used] $master]]"
}

# Every net that the patch adds has one driver and a load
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

# A net left with its driver alone keeps it, so that no cell leaves the
# netlist, and loses its wires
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
# Every released wire stays, and the router adds the new branches. A new net
# keeps to the change's layers, and a released net to the layers that its
# wires use already, so that no other net has to move.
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

set tech [ord::get_db_tech]
set bottom_level [[$tech findLayer [lindex [split $spare_change_layers -] 0]] getRoutingLevel]
set change_level [[$tech findLayer [lindex [split $spare_change_layers -] 1]] getRoutingLevel]
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set top $change_level
    if {[$net getWire] ne "NULL"} {
        set top [expr {max($top, [top_level [$net getWire]])}]
    }
    hold_net_layers [plain $name] M$bottom_level-M$top
}
puts "nets whose wires change: [dict size $touched]"
global_route -end_incremental
detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $change_dir/route.drc.rpt \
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

# Routed layout and the nets whose wires may differ from the release's. The
# wires of every other net are put back from the release afterwards, since
# the router may step a neighbour aside where nothing needs it.
global_connect
write_def $change_dir/routed.def
set changed_file [open $change_dir/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $changed_file [plain $name]
}
close $changed_file
