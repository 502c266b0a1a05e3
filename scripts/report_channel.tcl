# ---------------------------------------------------------------------------
# report_channel.tcl : bank-to-stream paths and channel route usage
# ---------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source [file join $flow_dir backend_settings.tcl]
source [file join $flow_dir parasitics.tcl]

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set parasitics [setting PARASITICS placement]
set sections   [setting SECTIONS {paths usage}]
set ::clock_tree_built [setting CLOCK_TREE_BUILT 0]
if {$parasitics ni {extracted placement}} {
    error "PARASITICS must be extracted or placement, not $parasitics"
}

read_db $::env(DATABASE)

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
# Constraints and parasitics
# ---------------------------------------------------------------------------
# Derates are noted as the constraints set them, because the timer has no
# command that reports them
proc read_constraints {} {
    set ::derates {}
    rename set_timing_derate set_timing_derate_noted
    proc set_timing_derate {args} {
        lappend ::derates $args
        set_timing_derate_noted {*}$args
    }
    set status [catch {read_flow_constraints} message]
    rename set_timing_derate {}
    rename set_timing_derate_noted set_timing_derate
    if {$status} {
        error $message
    }
}

# Drivers that the annotation report finds without parasitics, as two
# lists: those whose nets have a load, and the rest
proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set loaded {}
    set unloaded {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        } else {
            lappend unloaded $name
        }
    }
    return [list $loaded $unloaded]
}

if {"paths" in $sections} {
    if {$parasitics eq "extracted"} {
        # The constraints place the port budgets at the mean clock arrival,
        # which needs the wires, and the port loads they set are timed right
        # only once the SPEF is read after them
        set spef $::env(SPEF)
        extract_routed_parasitics $spef
        read_constraints
        read_spef $spef
        lassign [unannotated_drivers] loaded unloaded
        if {[llength $loaded] > 0} {
            error "[llength $loaded] loaded nets have no parasitics, first [lrange $loaded 0 4]"
        }
        set routed_nets 0
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                incr routed_nets
            }
        }
        if {$routed_nets == 0} {
            error "the database holds no routed wire"
        }
        set parasitics_text "parasitics extracted from the routed wires"
    } else {
        read_constraints
        estimate_parasitics -placement
        set parasitics_text "placement estimate"
    }
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# ---------------------------------------------------------------------------
# Bank-to-stream paths
# ---------------------------------------------------------------------------
# The worst path into every register that a bank's read word reaches. Its
# delay is split at each pin: the SRAM's clock to output and the arcs within
# cells count as cell delay, arcs between cells as wire delay.
proc pin_owner {pin} {
    set name [get_full_name $pin]
    set cut  [string last / $name]
    return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

# Late rising arrival of clk at a start cell's clock pin, in seconds. The
# path starts at the cell's output, so its arrival there still holds this.
proc clock_arrival_at {cell} {
    set pins [get_pins -quiet -of_objects [get_cells $cell] -filter is_register_clock]
    if {[llength $pins] != 1} {
        error "$cell has [llength $pins] register clock pins"
    }
    set pin [get_full_name [lindex $pins 0]]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising arrival of clk at $pin"
    }
    return [expr {$late * 1e-12}]
}

# Path ends as rows of slack, cell, wire, wire share, start and end
proc path_rows {paths clock_arrival} {
    # The timer's own unit is the second
    set ps 1e12
    set rows {}
    foreach path_end $paths {
        set points [$path_end points]
        set first  [lindex $points 0]
        set cell [expr {$ps * ([$first arrival] - [dict get $clock_arrival [pin_owner [$first pin]]])}]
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
            [expr {100.0 * $wire / ($cell + $wire)}] \
            [get_full_name [$first pin]] [get_full_name [$path_end pin]]]
    }
    return $rows
}

if {"paths" in $sections} {
    set names [lmap inst $banks {string map {\\ {}} [$inst getName]}]
    set clock_arrival {}
    foreach name $names {
        dict set clock_arrival $name [clock_arrival_at $name]
    }

    set paths [find_timing_paths -from [get_cells $names] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set rows [path_rows $paths $clock_arrival]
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
    set median_slack [lindex [lsort -real -index 0 $rows] [expr {$count / 2}] 0]
    set shares [lsort -real [lmap row $rows {lindex $row 3}]]

    say "Bank-to-stream paths at SS, [file tail $::env(SDC)], $parasitics_text (ps)"
    say ""
    say [format "  %-34s %s" "database" $::env(DATABASE)]
    foreach derate $derates {
        set words {}
        foreach word $derate {
            lappend words [expr {[string match {_*_p_*} $word] ? [get_name $word] : $word}]
        }
        say [format "  %-34s %s" "derate" $words]
    }
    if {$parasitics eq "extracted"} {
        say [format "  %-34s %10d" "routed signal nets" $routed_nets]
        say [format "  %-34s %10d" "loaded nets without parasitics" [llength $loaded]]
        say [format "  %-34s %10d" "unloaded drivers without parasitics" [llength $unloaded]]
    }
    say ""
    say [format "  %-34s %10d" "endpoints" $count]
    say [format "  %-34s %10.1f" "worst slack" [lindex $rows 0 0]]
    say [format "  %-34s %10.1f" "median slack" $median_slack]
    say [format "  %-34s %10d" "failing endpoints" $failing]
    say [format "  %-34s %10.1f" "total negative slack" $tns]
    say [format "  %-34s %10.1f" "mean cell delay" [expr {$cells / $count}]]
    say [format "  %-34s %10.1f" "mean wire delay" [expr {$wires / $count}]]
    say [format "  %-34s %9.1f%%" "wire share, least" [lindex $shares 0]]
    say [format "  %-34s %9.1f%%" "wire share, median" [lindex $shares [expr {$count / 2}]]]
    say [format "  %-34s %9.1f%%" "wire share, most" [lindex $shares end]]
    say [format "  %-34s %9.1f%%" "wire share of all path delay" [expr {100 * $wires / ($cells + $wires)}]]
    say ""
    say [format "  %8s %8s %8s %7s  %-40s %s" slack cell wire share from to]
    foreach row [lrange $rows 0 19] {
        lassign $row slack cell wire share from to
        say [format "  %8.1f %8.1f %8.1f %6.1f%%  %-40s %s" $slack $cell $wire $share $from $to]
    }

    # By bank
    # Each bank is timed on its own here, since the summary keeps only the
    # worst bank of every endpoint and a bank that is never the worst would
    # show no path at all
    say ""
    say "By bank, the worst path from the bank to each endpoint that it reaches"
    say ""
    say [format "  %-20s %8s %8s %8s" bank ends worst wire]
    foreach name $names {
        set bank_paths [find_timing_paths -from [get_cells $name] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        set bank_rows [path_rows $bank_paths $clock_arrival]
        if {[llength $bank_rows] == 0} {
            error "no path leaves $name"
        }
        set cells 0.0
        set wires 0.0
        foreach row $bank_rows {
            lassign $row slack cell wire
            set cells [expr {$cells + $cell}]
            set wires [expr {$wires + $wire}]
        }
        set label $name
        regexp {u_store\.g_bank\[\d+\]} $name label
        say [format "  %-20s %8d %8.1f %7.1f%%" $label [llength $bank_rows] [lindex $bank_rows 0 0] \
            [expr {100 * $wires / ($cells + $wires)}]]
    }

    # By stream register
    # Endpoints outside the stream registers are gathered in one last line
    set streams {}
    foreach row $rows {
        set stream other
        regexp {u_store\.g_stream\[(\d+)\]} [lindex $row 5] -> stream
        dict lappend streams $stream $row
    }
    set order [lsort -integer [lsearch -all -inline -not -exact [dict keys $streams] other]]
    if {[dict exists $streams other]} {
        lappend order other
    }
    say ""
    say "By stream register, from the rows of the summary"
    say ""
    say [format "  %-20s %8s %8s %8s %8s %8s" register ends worst cell wire share]
    foreach stream $order {
        set group [dict get $streams $stream]
        lassign [lindex $group 0] slack cell wire share
        set label [expr {$stream eq "other" ? "other" : "u_store.g_stream\[$stream\]"}]
        say [format "  %-20s %8d %8.1f %8.1f %8.1f %7.1f%%" $label [llength $group] $slack $cell $wire $share]
    }
}

# ---------------------------------------------------------------------------
# Window-store and read-out paths by engine
# ---------------------------------------------------------------------------
# Engines on the far flank read their window stores and send read-out beats
# to the output unit across the channel. The span is the x of the start and
# end cell centers, against the channel's edges.
proc cell_x {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the database"
    }
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

# First path of a search sorted by slack, as a path row with the span
# appended, or an empty list where the search found none
proc worst_engine_row {paths} {
    if {[llength $paths] == 0} {
        return {}
    }
    set path_end [lindex $paths 0]
    set start [pin_owner [[lindex [$path_end points] 0] pin]]
    set row [lindex [path_rows [list $path_end] [dict create $start [clock_arrival_at $start]]] 0]
    set x_from [cell_x $start]
    set x_to   [cell_x [pin_owner [$path_end pin]]]
    set west [expr {min($x_from, $x_to)}]
    set east [expr {max($x_from, $x_to)}]
    if {$west < $::channel_x0 && $east > $::channel_x1} {
        set channel crossed
    } elseif {$east > $::channel_x0 && $west < $::channel_x1} {
        set channel entered
    } else {
        set channel clear
    }
    return [concat $row [expr {$x_from / $::dbu}] [expr {$x_to / $::dbu}] $channel]
}

if {"paths" in $sections} {
    set stores {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $macro_master && [string match $window_store_name $name]
                && [regexp {g_engine\[(\d+)\]} $name -> engine]} {
            dict set stores $engine $name
        }
    }
    set engines [lsort -integer [dict keys $stores]]
    if {[llength $engines] == 0} {
        error "no window store found"
    }
    if {[lindex $engines end] != [llength $engines] - 1} {
        error "window stores found for engines $engines only"
    }

    # Clock gates of the output unit count as ends, since their enables
    # take the read-out handshake
    set output_cells [get_cells -quiet *u_output.* -filter is_sequential]
    if {[llength $output_cells] == 0} {
        error "no register in the output unit"
    }

    set register_pins [all_registers -data_pins]
    set engine_rows {}
    foreach engine $engines {
        set store [dict get $stores $engine]
        set row [worst_engine_row [find_timing_paths -from [get_cells $store] -to $register_pins \
            -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]]
        if {[llength $row] == 0} {
            error "no path leaves the window store of engine $engine"
        }
        lappend engine_rows [concat $engine store $row]

        # The read-out's out_ registers hold the beat that the output unit takes
        set beat_cells [get_cells -quiet "*g_engine\[$engine\].u_engine.u_readout.out_*" -filter is_sequential]
        if {[llength $beat_cells] == 0} {
            error "no read-out register found in engine $engine"
        }
        set row [worst_engine_row [find_timing_paths -from $beat_cells -to $output_cells -path_delay max \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]]
        if {[llength $row] == 0} {
            error "no path from the read-out of engine $engine reaches the output unit"
        }
        lappend engine_rows [concat $engine read-out $row]
    }

    say ""
    say [format "By engine, the worst window-store read and read-out beat, channel at x %.1f to %.1f um" \
        [expr {double($channel_x0) / $dbu}] [expr {double($channel_x1) / $dbu}]]
    say ""
    set width [tcl::mathfunc::max {*}[lmap row $engine_rows {string length [lindex $row 6]}]]
    say [format "  %-6s %-8s %8s %8s %8s %7s %8s %8s %-8s  %-*s  %s" \
        engine path slack cell wire share "x from" "x to" channel $width from to]
    foreach row $engine_rows {
        lassign $row engine kind slack cell wire share from to x_from x_to channel
        say [format "  %-6s %-8s %8.1f %8.1f %8.1f %6.1f%% %8.1f %8.1f %-8s  %-*s  %s" \
            $engine $kind $slack $cell $wire $share $x_from $x_to $channel $width $from $to]
    }
}

# ---------------------------------------------------------------------------
# Route usage over the channel
# ---------------------------------------------------------------------------
# Global routes are made for this report where the database has none. Use
# is the length of route guides over the channel on each layer, against the
# track length that the layer offers there.
if {"usage" in $sections} {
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
    if {[dict size $demand] == 0} {
        error "no route guide crosses the channel"
    }

    if {"paths" in $sections} {
        say ""
    }
    say [format "Global-route use over the channel, %.1f x %.1f um at (%.1f, %.1f)" \
        [expr {double($channel_x1 - $channel_x0) / $dbu}] [expr {double($channel_y1 - $channel_y0) / $dbu}] \
        [expr {double($channel_x0) / $dbu}] [expr {double($channel_y0) / $dbu}]]
    say ""
    say [format "  %-34s %s" "database" $::env(DATABASE)]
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
}
close $report
