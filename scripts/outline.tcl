# ---------------------------------------------------------------------------
# outline.tcl : outline and region sketch of a derivative's netlist
# ---------------------------------------------------------------------------
#
# The area, outline and channel follow the floorplan stage's own rule
# (flow/floorplan.tcl), repeated here because the released flow lays out
# only the released top. A change of that rule must be made in both.

source [file join [file dirname [info script]] .. flow setup.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Measured area
# ---------------------------------------------------------------------------
set cell_area  0.0
set plain_area 0.0
set scan_flops 0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    set plain_area [expr {$plain_area + [master_area $master]}]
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

set tap_master [$db findMaster $tap_cell]
set tap_width  [expr {double([$tap_master getWidth]) / $dbu}]
set row_height [expr {double([$tap_master getHeight]) / $dbu}]
set site_width [expr {double([[$tap_master getSite] getWidth]) / $dbu}]

set banks  0
set stores 0
foreach inst $macros {
    set name [$inst getName]
    if {[string match $metric_bank_name $name]} {
        incr banks
    } elseif {[string match $window_store_name $name]} {
        incr stores
    } else {
        error "SRAM $name is neither a metric bank nor a window store"
    }
}
if {$banks != $::env(ENGINES) || $stores != $::env(ENGINES)} {
    error "found $banks metric banks and $stores window stores, where ENGINES = $::env(ENGINES)"
}
set engines $banks

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set west_count    [expr {($engines + 1) / 2}]
set halo          $macro_halo
set stack_gap     [expr {2 * $halo}]
set column_height [expr {$west_count * $macro_height + ($west_count - 1) * $stack_gap}]

set fixed_area  [expr {$cell_area + $lockup_area + $macro_area}]
set first_area  [expr {$fixed_area / $core_utilization}]
set first_width [expr {sqrt($aspect_ratio * $first_area)}]
set band_share  [expr {($column_height + 2 * $halo) * $aspect_ratio / $first_width}]
set tap_share   [expr {(1 - $macro_area / $first_area) * $tap_width / (2 * $tap_distance) \
                       + 2 * $tap_width * (1 + 2 * $band_share) / $first_width}]
set core_area   [expr {$fixed_area / ($core_utilization - $tap_share)}]

set m          $core_margin
set a          $aspect_ratio
set die_height [expr {(2*$m*($a+1) + sqrt(pow(2*$m*($a+1), 2) - 4*$a*(4*$m*$m - $core_area))) / (2*$a)}]

set row_pair    [expr {2 * $row_height}]
set core_height [expr {$row_pair * round(($die_height - 2*$m) / $row_pair)}]
set core_width  [expr {$site_width * round(($a * $die_height - 2*$m) / $site_width)}]
set die_width   [expr {$core_width + 2*$m}]
set die_height  [expr {$core_height + 2*$m}]

puts "outline derivation of $::env(TOP)"
puts [format "  standard cells as synthesized   %9.1f um2" $plain_area]
puts [format "  standard cells with scan twins  %9.1f um2 (%d scan flops)" $cell_area $scan_flops]
puts [format "  lockup latches                  %9.1f um2" $lockup_area]
puts [format "  SRAMs                           %9.1f um2 (%d of %.2f x %.2f um)" \
    $macro_area [llength $macros] $macro_width $macro_height]
puts [format "  taps and end caps               %9.2f %% of the core" [expr {100 * $tap_share}]]
puts [format "  core at %.0f %% utilization       %9.1f um2" [expr {100 * $core_utilization}] $core_area]
puts [format "  core                            %9.3f x %.3f um" $core_width $core_height]
puts [format "  die                             %9.3f x %.3f um, aspect %.3f" \
    $die_width $die_height [expr {$die_width / $die_height}]]

# ---------------------------------------------------------------------------
# Channel and flanks
# ---------------------------------------------------------------------------
set stream_bits [expr {3 * $engines * 256}]
set bank_inputs 0
foreach mterm [$macro_cell getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr bank_inputs
    }
}
set flop_area     [master_area [$db findMaster [scan_twin DFFHQNx1_ASAP7_75t_R]]]
set select_area   [expr {3 * [master_area [$db findMaster AO22x1_ASAP7_75t_R]]}]
set buffer_area   [master_area [$db findMaster BUFx2_ASAP7_75t_R]]
set channel_area  [expr {$stream_bits * ($flop_area + $select_area) \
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
if {$flank_width - 2 * $halo < 14.0} {
    error "the flanks are too narrow for tapped rows"
}

# ---------------------------------------------------------------------------
# Regions, west to east (x from the die's west edge)
# ---------------------------------------------------------------------------
set channel_west [expr {($die_width - $channel_width) / 2}]
set channel_east [expr {($die_width + $channel_width) / 2}]
set stack_south  [expr {($die_height - $column_height) / 2}]

puts "regions"
puts [format "  %-28s %8s %8s %8s %8s" region "x0" "x1" "y0" "y1"]
proc region {name x0 x1 y0 y1} {
    puts [format "  %-28s %8.2f %8.2f %8.2f %8.2f" $name $x0 $x1 $y0 $y1]
}
set north [expr {$stack_south + $column_height}]
region "west window stores"  0.0 $macro_width $stack_south $north
region "west flank"          $macro_width [expr {$channel_west - $macro_width}] 0.0 $die_height
region "west bank column"    [expr {$channel_west - $macro_width}] $channel_west $stack_south $north
region "channel"             $channel_west $channel_east 0.0 $die_height
region "east bank column"    $channel_east [expr {$channel_east + $macro_width}] $stack_south $north
region "east flank"          [expr {$channel_east + $macro_width}] [expr {$die_width - $macro_width}] 0.0 $die_height
region "east window stores"  [expr {$die_width - $macro_width}] $die_width $stack_south $north

# ---------------------------------------------------------------------------
# Stream pins on the south edge
# ---------------------------------------------------------------------------
set stream_pins 0
foreach bterm [$block getBTerms] {
    if {[regexp {^(smp|dec)_} [$bterm getName]]} {
        incr stream_pins
    }
}
set pin_pitch  $::env(PIN_PITCH)
set pin_span   [expr {($stream_pins - 1) * $pin_pitch}]
set pin_room   [expr {$die_width - 2 * $corner_room}]
set pin_step   [expr {$pin_room / ($stream_pins - 1)}]
puts "stream pins"
puts [format "  pins on the south edge          %9d" $stream_pins]
puts [format "  span at %.2f um pitch           %9.2f um" $pin_pitch $pin_span]
puts [format "  room between the corners        %9.2f um (%.1f um kept at each corner)" $pin_room $corner_room]
puts [format "  even spread over that room      %9.3f um pitch" $pin_step]
if {$pin_span > $pin_room} {
    error "the stream pins do not fit the south edge at $pin_pitch um"
}
