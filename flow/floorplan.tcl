# ---------------------------------------------------------------------------
# floorplan.tcl : outline, SRAMs, pins and taps
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design_name
read_flow_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Measured area
# ---------------------------------------------------------------------------
# Flops are counted at the size of their scan twins, since they are swapped
# before placement
set cell_area  0.0
set scan_flops 0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![scan_excluded [$inst getName]]} {
        set master [$db findMaster $twin]
        incr scan_flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

set macro_cell   [$db findMaster $macro_master]
set macro_width  [expr {double([$macro_cell getWidth]) / $dbu}]
set macro_height [expr {double([$macro_cell getHeight]) / $dbu}]
set macro_area   [expr {[llength $macros] * [master_area $macro_cell]}]
set lockup_area  [expr {$scan_chains * [master_area [$db findMaster $lockup_cell]]}]

set tap_master  [$db findMaster $tap_cell]
set tap_width   [expr {double([$tap_master getWidth]) / $dbu}]
set row_height  [expr {double([$tap_master getHeight]) / $dbu}]
set site_width  [expr {double([[$tap_master getSite] getWidth]) / $dbu}]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# SRAMs by role and index
set banks  {}
set stores {}
foreach inst $macros {
    set name [$inst getName]
    regexp {\[(\d+)\\?\]} $name -> index
    if {[string match $metric_bank_name $name]} {
        lappend banks [list $index $inst]
    } elseif {[string match $window_store_name $name]} {
        lappend stores [list $index $inst]
    } else {
        error "SRAM $name is neither a metric bank nor a window store"
    }
}
set banks  [lsort -integer -index 0 $banks]
set stores [lsort -integer -index 0 $stores]
set engines [llength $banks]
if {$engines < 3 || $engines > 5 || [llength $stores] != $engines} {
    error "found [llength $banks] metric banks and [llength $stores] window stores"
}

set west_count [expr {($engines + 1) / 2}]
set halo       $macro_halo
set stack_gap  [expr {2 * $halo}]
set column_height [expr {$west_count * $macro_height + ($west_count - 1) * $stack_gap}]

# The core holds cells, taps and SRAMs at the target utilization. Taps stand
# one in every two tap distances of each free row, and end caps at both ends
# of each row piece: one piece a row outside the SRAM band, and three (two
# flanks and the channel) within it.
set fixed_area  [expr {$cell_area + $lockup_area + $macro_area}]
set first_area  [expr {$fixed_area / $core_utilization}]
set first_width [expr {sqrt($aspect_ratio * $first_area)}]
set band_share  [expr {($column_height + 2 * $halo) * $aspect_ratio / $first_width}]
set tap_share   [expr {(1 - $macro_area / $first_area) * $tap_width / (2 * $tap_distance) \
                       + 2 * $tap_width * (1 + 2 * $band_share) / $first_width}]
set core_area   [expr {$fixed_area / ($core_utilization - $tap_share)}]

# The die is the core plus the margin on every side, at the aspect ratio
set m          $core_margin
set a          $aspect_ratio
set die_height [expr {(2*$m*($a+1) + sqrt(pow(2*$m*($a+1), 2) - 4*$a*(4*$m*$m - $core_area))) / (2*$a)}]

set row_pair    [expr {2 * $row_height}]
set core_height [expr {$row_pair * round(($die_height - 2*$m) / $row_pair)}]
set core_width  [expr {$site_width * round(($a * $die_height - 2*$m) / $site_width)}]

# The outline is frozen at RTL freeze; the derivation is still printed
if {[info exists frozen_core]} {
    puts [format "derived core %.3f x %.3f um, frozen core %.3f x %.3f um" \
        $core_width $core_height {*}$frozen_core]
    lassign $frozen_core core_width core_height
}

set die_width  [expr {$core_width + 2*$m}]
set die_height [expr {$core_height + 2*$m}]

# The east window stores sit flush with the die edge, so the die grows by
# less than one M4 pitch to keep them on the routing grid
set m4_pitch  0.048
set die_units [expr {round($die_width * $dbu)}]
set east_x    [expr {$die_units - round($macro_width * $dbu)}]
set pitch_units [expr {round($m4_pitch * $dbu)}]
set die_units [expr {$die_units + ($pitch_units - $east_x % $pitch_units) % $pitch_units}]
set die_width [expr {double($die_units) / $dbu}]

puts "outline derivation"
puts [format "  standard cells with scan twins  %9.1f um2 (%d scan flops)" $cell_area $scan_flops]
puts [format "  lockup latches                  %9.1f um2" $lockup_area]
puts [format "  SRAMs                           %9.1f um2 (%d of %.2f x %.2f um)" \
    $macro_area [llength $macros] $macro_width $macro_height]
puts [format "  taps and end caps               %9.2f %% of the core" [expr {100 * $tap_share}]]
puts [format "  core at %.0f %% utilization       %9.1f um2" [expr {100 * $core_utilization}] $core_area]
puts [format "  core                            %9.3f x %.3f um" $core_width $core_height]
puts [format "  die                             %9.3f x %.3f um, aspect %.3f" \
    $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]] \
    -site      [[$tap_master getSite] getName]
source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# Metric banks stand in two columns at the centre with the crossbar channel
# between them, and the window stores flush with the west and east edges.
# Every SRAM has its pins on its left edge: the west column and the west
# window stores are mirrored so that all pins face the channel or inward.
# Channel width from the stream registers (three 256-bit words an engine),
# their 4:1 selects (three cells a bit) and the hold buffers of the bank
# inputs, at the channel density over the height of the taller column
set stream_bits  [expr {3 * $engines * 256}]
set bank_inputs  0
foreach mterm [$macro_cell getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr bank_inputs
    }
}
set flop_area    [master_area [$db findMaster [scan_twin DFFHQNx1_ASAP7_75t_R]]]
set select_area  [expr {3 * [master_area [$db findMaster AO22x1_ASAP7_75t_R]]}]
set buffer_area  [master_area [$db findMaster BUFx2_ASAP7_75t_R]]
set channel_area [expr {$stream_bits * ($flop_area + $select_area) \
                        + $engines * $bank_inputs * $hold_buffers_per_input * $buffer_area}]
set channel_width [expr {$channel_area / ($channel_density * $column_height) + 2 * $halo}]
set flank_width   [expr {($die_width - $channel_width) / 2 - 2 * $macro_width}]

puts "channel derivation"
puts [format "  stream register bits            %9d" $stream_bits]
puts [format "  flops, selects, hold buffers    %9.1f um2" $channel_area]
puts [format "  column height                   %9.2f um" $column_height]
puts [format "  channel at %.0f %% density        %9.2f um wide, halos included" \
    [expr {100 * $channel_density}] $channel_width]
puts [format "  flank between SRAMs             %9.2f um" [expr {$flank_width - 2 * $halo}]]
# Rows under 14 um beside an SRAM get no taps
if {$flank_width - 2 * $halo < 14.0} {
    error "the flanks are too narrow for tapped rows"
}

proc on_grid {value} {
    set pitch [expr {round($::m4_pitch * $::dbu)}]
    return [expr {$pitch * round($value * $::dbu / $pitch)}]
}

# Stack of SRAMs, first index at the south, centred on the die's height
proc place_stack {entries x orientation} {
    set count  [llength $entries]
    set height [expr {$count * $::macro_height + ($count - 1) * $::stack_gap}]
    set y      [on_grid [expr {($::die_height - $height) / 2}]]
    foreach entry $entries {
        set inst [lindex $entry 1]
        $inst setOrient $orientation
        $inst setLocation [on_grid $x] $y
        $inst setPlacementStatus FIRM
        puts [format "  %-48s %-3s %8.3f %8.3f" [$inst getName] $orientation \
            [expr {double([on_grid $x]) / $::dbu}] [expr {double($y) / $::dbu}]]
        set y [expr {$y + [on_grid [expr {$::macro_height + $::stack_gap}]]}]
    }
}

set channel_west [expr {($die_width - $channel_width) / 2}]
set channel_east [expr {($die_width + $channel_width) / 2}]

puts "SRAM placement"
place_stack [lrange $stores 0 [expr {$west_count - 1}]] 0.0 MY
place_stack [lrange $banks 0 [expr {$west_count - 1}]] [expr {$channel_west - $macro_width}] MY
place_stack [lrange $banks $west_count end] $channel_east R0
place_stack [lrange $stores $west_count end] [expr {$die_width - $macro_width}] R0

# Every SRAM inside the die, on the M4 grid and clear of the others
set die_box [$block getDieArea]
set grid    [expr {round($m4_pitch * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die_box xMin] || [$box xMax] > [$die_box xMax]
        || [$box yMin] < [$die_box yMin] || [$box yMax] > [$die_box yMax]} {
        error "[$inst getName] lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        error "[$inst getName] is off the M4 grid"
    }
    foreach other $macros {
        set next [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
            && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# South edge, west to east, in the order of the neighbours' interfaces
set south_order {
    smp_valid smp_last smp_ready smp_data
    dec_data dec_valid dec_last dec_ready
}

# West edge, north to south: APB above the west window stores, core
# clock, scan and reset below them. rst_n and test_mode take the south
# corner, because both gate smp_ready and dec_valid at the far end of the
# south edge without a register between.
set west_north_order {
    pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr
}
set west_south_order {
    clk scan_en scan_in scan_out test_mode rst_n
}

# Port names of each listed port or bus, bits from the least significant
proc port_bits {names} {
    set bits {}
    foreach name $names {
        if {[$::block findBTerm $name] ne "NULL"} {
            lappend bits $name
            continue
        }
        set bus {}
        foreach bterm [$::block getBTerms] {
            if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
                lappend bus [list $index [$bterm getName]]
            }
        }
        if {[llength $bus] == 0} {
            error "port $name not found"
        }
        foreach entry [lsort -integer -index 0 $bus] {
            lappend bits [lindex $entry 1]
        }
    }
    return $bits
}

set south_pins      [port_bits $south_order]
set west_north_pins [port_bits $west_north_order]
set west_south_pins [port_bits $west_south_order]

set listed [concat $south_pins $west_north_pins $west_south_pins]
foreach bterm [$block getBTerms] {
    if {[lsearch -exact $listed [$bterm getName]] < 0} {
        error "port [$bterm getName] has no place on an edge"
    }
}
if {[llength [lsort -unique $listed]] != [llength $listed]} {
    error "a port is listed twice"
}

# Pins spread evenly from first to last, each on a track of its layer
proc place_row {pins layer first last edge} {
    set count [llength $pins]
    set step  [expr {($last - $first) / ($count - 1)}]
    set grid   [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$edge eq "south"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set offset [expr {double([lindex $tracks 0]) / $::dbu}]
    set pitch  [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $::dbu}]
    if {abs($step) < 2 * $pitch} {
        error "[llength $pins] pins do not fit on the $edge edge"
    }
    set position $first
    foreach pin $pins {
        set track [expr {$offset + $pitch * round(($position - $offset) / $pitch)}]
        if {$edge eq "south"} {
            place_pin -pin_name $pin -layer $layer -location [list $track 0] -force_to_die_boundary
        } else {
            place_pin -pin_name $pin -layer $layer -location [list 0 $track] -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}

set stack_height  [expr {$west_count * $macro_height + ($west_count - 1) * $stack_gap}]
set stack_south   [expr {double([on_grid [expr {($die_height - $stack_height) / 2}]]) / $dbu}]
set stack_north   [expr {$stack_south + $stack_height}]

place_row $south_pins $south_pin_layer $corner_room [expr {$die_width - $corner_room}] south
place_row $west_north_pins $west_pin_layer [expr {$die_height - $corner_room}] \
    [expr {$stack_north + $halo}] west
place_row $west_south_pins $west_pin_layer [expr {$stack_south - $halo}] $corner_room west

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

set tap_area 0.0
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
        incr tap_count
    }
}
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / ($dbu * $dbu)}]
puts [format "taps                              %9d, %.1f um2" $tap_count $tap_area]
puts [format "utilization with scan twins       %9.2f %%" \
    [expr {100 * ($fixed_area + $tap_area) / $core_area}]]

write_db $results_dir/1_floorplan.odb
