# ---------------------------------------------------------------------------
# report_channel.tcl : bank-to-stream paths and channel route usage
# ---------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

read_db $::env(DATABASE)
read_flow_constraints

set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

proc say {line} {
    puts $::report $line
}

# ---------------------------------------------------------------------------
# Metric banks and the channel between their columns
# ---------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [string match $metric_bank_name [$inst getName]]} {
        lappend banks $inst
    }
}
if {[llength $banks] == 0} {
    error "no metric bank found"
}

set die    [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set channel_x0 [$die xMin]
set channel_x1 [$die xMax]
set channel_y0 [$die yMax]
set channel_y1 [$die yMin]
foreach inst $banks {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
        set channel_x0 [expr {max($channel_x0, [$box xMax])}]
    } else {
        set channel_x1 [expr {min($channel_x1, [$box xMin])}]
    }
    set channel_y0 [expr {min($channel_y0, [$box yMin])}]
    set channel_y1 [expr {max($channel_y1, [$box yMax])}]
}

# ---------------------------------------------------------------------------
# Bank-to-stream paths
# ---------------------------------------------------------------------------
# The worst path into every register that a bank's read word reaches. Its
# delay is split at each pin: the SRAM's clock to output and the arcs within
# cells count as cell delay, arcs between cells as wire delay.
if {[llength [$block getNets]] > 0 && [[lindex [$block getNets] 0] getWire] ne "NULL"} {
    set parasitics "routed wires"
} else {
    set parasitics "placement estimate"
    estimate_parasitics -placement
}

set names [lmap inst $banks {string map {\\ {}} [$inst getName]}]
set paths [find_timing_paths -from [get_cells $names] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]

proc pin_owner {pin} {
    set name [get_full_name $pin]
    set cut  [string last / $name]
    return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

# The timer's own unit is the second
set ps 1e12
set rows {}
foreach path_end $paths {
    set points [$path_end points]
    set cell [expr {$ps * ([[lindex $points 0] arrival] - [$path_end source_clk_latency])}]
    set wire 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        set from  [lindex $points [expr {$i - 1}]]
        set to    [lindex $points $i]
        set delay [expr {$ps * ([$to arrival] - [$from arrival])}]
        if {[pin_owner [$from pin]] eq [pin_owner [$to pin]]} {
            set cell [expr {$cell + $delay}]
        } else {
            set wire [expr {$wire + $delay}]
        }
    }
    lappend rows [list [expr {$ps * [$path_end slack]}] $cell $wire \
        [get_full_name [[lindex $points 0] pin]] [get_full_name [$path_end pin]]]
}
if {[llength $rows] == 0} {
    error "no path leaves a metric bank"
}

set count   [llength $rows]
set failing 0
set tns     0.0
set cells   0.0
set wires   0.0
foreach row $rows {
    lassign $row slack cell wire
    if {$slack < 0} {
        incr failing
        set tns [expr {$tns + $slack}]
    }
    set cells [expr {$cells + $cell}]
    set wires [expr {$wires + $wire}]
}
set median [lindex [lsort -real -index 0 $rows] [expr {$count / 2}]]

say "Bank-to-stream paths at the slow corner, $parasitics (ps)"
say ""
say [format "  %-34s %10d" "endpoints" $count]
say [format "  %-34s %10.1f" "worst slack" [lindex $rows 0 0]]
say [format "  %-34s %10.1f" "median slack" [lindex $median 0]]
say [format "  %-34s %10d" "failing endpoints" $failing]
say [format "  %-34s %10.1f" "total negative slack" $tns]
say [format "  %-34s %10.1f" "mean cell delay" [expr {$cells / $count}]]
say [format "  %-34s %10.1f" "mean wire delay" [expr {$wires / $count}]]
say [format "  %-34s %9.1f%%" "wire share of path delay" [expr {100 * $wires / ($cells + $wires)}]]
say ""
say [format "  %8s %8s %8s  %-40s %s" slack cell wire from to]
foreach row [lrange $rows 0 19] {
    lassign $row slack cell wire from to
    say [format "  %8.1f %8.1f %8.1f  %-40s %s" $slack $cell $wire $from $to]
}

# ---------------------------------------------------------------------------
# Route usage over the channel
# ---------------------------------------------------------------------------
# Global routes are made for this report where the database has none. Use
# is the length of route guides over the channel on each layer, against the
# track length that the layer offers there.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
        set guided 1
        break
    }
}
if {!$guided} {
    global_route
}

set demand {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set box   [$guide getBox]
        set layer [$guide getLayer]
        set x0 [expr {max([$box xMin], $channel_x0)}]
        set x1 [expr {min([$box xMax], $channel_x1)}]
        set y0 [expr {max([$box yMin], $channel_y0)}]
        set y1 [expr {min([$box yMax], $channel_y1)}]
        if {$x1 <= $x0 || $y1 <= $y0} {
            continue
        }
        set length [expr {[$layer getDirection] eq "HORIZONTAL" ? $x1 - $x0 : $y1 - $y0}]
        dict incr demand [$layer getName] $length
    }
}

say ""
say [format "Global-route use over the channel, %.1f x %.1f um at (%.1f, %.1f)" \
    [expr {double($channel_x1 - $channel_x0) / $dbu}] [expr {double($channel_y1 - $channel_y0) / $dbu}] \
    [expr {double($channel_x0) / $dbu}] [expr {double($channel_y0) / $dbu}]]
say ""
say [format "  %-6s %12s %12s %8s" layer "guide um" "track um" use]
set low  [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel]
set high [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < $low || $level > $high} {
        continue
    }
    set pitch [$layer getPitch]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set capacity [expr {double($channel_y1 - $channel_y0) / $pitch * ($channel_x1 - $channel_x0)}]
    } else {
        set capacity [expr {double($channel_x1 - $channel_x0) / $pitch * ($channel_y1 - $channel_y0)}]
    }
    set used [expr {[dict exists $demand [$layer getName]] ? [dict get $demand [$layer getName]] : 0}]
    say [format "  %-6s %12.0f %12.0f %7.1f%%" [$layer getName] \
        [expr {double($used) / $dbu}] [expr {$capacity / $dbu}] [expr {100.0 * $used / $capacity}]]
}
close $report
