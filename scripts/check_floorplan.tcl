# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

set root         [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(PLATFORM_DIR)
source $root/flow/settings.tcl

# ---------------------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------------------
set target_utilization 46.0
set target_aspect      1.4
set target_chains      8
set target_top_layer   M7

# Utilization starts at the target, and repair at placement may add up to
# six points; the aspect ratio is met within half a percent
set utilization_low    45.5
set utilization_high   52.0
set aspect_tolerance   0.005

set south_order {smp_valid smp_last smp_ready}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend south_order "smp_data\[$bit\]"
}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend south_order "dec_data\[$bit\]"
}
lappend south_order dec_valid dec_last dec_ready

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/$macro_master.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0
proc verdict {name ok detail} {
    puts [format "%-6s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::failures
    }
}
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------
verdict settings_utilization [expr {abs(100 * $core_utilization - $target_utilization) < 1e-6}] \
    "core_utilization $core_utilization"
verdict settings_aspect [expr {abs($aspect_ratio - $target_aspect) < 1e-6}] "aspect_ratio $aspect_ratio"
verdict settings_chains [expr {$scan_chains == $target_chains}] "scan_chains $scan_chains"
verdict settings_layers [expr {$top_signal_layer eq $target_top_layer
    && [lindex [split $signal_layers -] end] eq $target_top_layer
    && [lindex [split $clock_layers -] end] eq $target_top_layer
    && $supply_pin_layer eq $target_top_layer}] \
    "signals $signal_layers, clocks $clock_layers, supply pins $supply_pin_layer"

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
    [format "die %.3f x %.3f um, %.4f" [um [$die dx]] [um [$die dy]] $aspect]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
verdict utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "%.2f %% (from %.1f to %.1f)" $utilization $utilization_low $utilization_high]

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# Pins stand on the left edge of the unturned SRAM, so they face the die's
# centre line when a SRAM west of it is mirrored and one east of it is not.
# Window stores sit flush with the west or east die edge.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set banks_west {}
set banks_east {}
foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set west   [expr {[$box xMax] <= $middle}]
    set east   [expr {[$box xMin] >= $middle}]
    set facing [expr {($west && $orient eq "MY") || ($east && $orient eq "R0")}]
    set pitch  [expr {round(0.048 * $dbu)}]
    set legal  [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax]
        && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]
        && [$box yMin] % $pitch == 0 && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {[string match $metric_bank_name $name]} {
        set role bank
        if {$west} { lappend banks_west $box } else { lappend banks_east $box }
    } elseif {[string match $window_store_name $name]} {
        set role store
        set flush [expr {($west && [$box xMin] == [$die xMin]) || ($east && [$box xMax] == [$die xMax])}]
        set legal [expr {$legal && $flush}]
    } else {
        set role unknown
        set legal 0
    }
    verdict "macro_$role" [expr {$legal && $facing}] \
        [format "%s %s at %.3f %.3f" $name $orient [um [$box xMin]] [um [$box yMin]]]
}
verdict macro_count [expr {[llength $macros] == 2 * ([llength $banks_west] + [llength $banks_east])
    && [llength $banks_west] >= 1 && [llength $banks_east] >= 1}] \
    "[llength $macros] SRAMs, banks [llength $banks_west] west and [llength $banks_east] east"

set channel_west 0
foreach box $banks_west {
    set channel_west [expr {max($channel_west, [$box xMax])}]
}
set channel_east [$die xMax]
foreach box $banks_east {
    set channel_east [expr {min($channel_east, [$box xMin])}]
}
verdict channel [expr {$channel_east - $channel_west > round(4 * $macro_halo * $dbu)}] \
    [format "%.2f um between the bank columns" [um [expr {$channel_east - $channel_west}]]]

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
            && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [$inst getName] lies within the halo of [$macro getName]"
            }
        }
    }
}
verdict keep_out [expr {$intruders == 0}] "$intruders cells within $macro_halo um of an SRAM"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

set misplaced {}
set previous  -1
set unordered 0
foreach name $south_order {
    set box [pin_box $name]
    if {$box eq "" || [lindex $box 1] != [$die yMin]} {
        lappend misplaced $name
        continue
    }
    if {[lindex $box 0] <= $previous} {
        incr unordered
    }
    set previous [lindex $box 0]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [lsearch -exact $south_order $name] >= 0} {
        continue
    }
    set box [pin_box $name]
    if {$box eq "" || [lindex $box 0] != [$die xMin]} {
        lappend misplaced $name
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] ports off their edge [lrange $misplaced 0 4]"
verdict south_order [expr {$unordered == 0}] "$unordered pins out of order, west to east"

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
set too_high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr too_high
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
                incr too_high
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr too_high
            }
        }
    }
}
verdict top_layer [expr {$too_high == 0}] "$too_high shapes above $target_top_layer"

foreach supply {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $supply]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    set layers [lsort -unique $layers]
    verdict "supply_$supply" [expr {$layers eq $target_top_layer}] "pins on [join $layers {, }]"
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain is traced from scan_in to scan_out through the buffers that
# repair put in, and must match the chain list that the stitch wrote
set repeater {^(BUF|INV|CKINV|HB)}

# Repair may give the lockup latch another size or Vt
set lockup_family "[lindex [split $lockup_cell x] 0]x*"

proc follow {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ([string match $::lockup_family $master] && $pin eq "D")} {
                lappend found $inst
            } elseif {[regexp $::repeater $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc ends_at {net port} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp $::repeater [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return 0
}

set listed {}
set chain_file [open $::env(CHAINS)]
foreach line [split [read $chain_file] \n] {
    if {$line eq "" || [string match #* $line] || [string match chain* $line]} {
        continue
    }
    lassign [split $line \t] chain position name
    dict lappend listed $chain $name
}
close $chain_file

# Spare flops stay off the chains, with their scan pins tied, until a change
# uses them
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}

set lengths {}
set traced  0
set visited {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        verdict "chain_$chain" 0 "scan_in\[$chain\] drives nothing"
        continue
    }
    set net   [$scan_in getNet]
    set order {}
    set flops 0
    set fault ""
    while {1} {
        set next [follow $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            set fault "a link fans out to [llength $next] scan inputs"
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $visited [$inst getName]]} {
            set fault "[$inst getName] is reached twice"
            break
        }
        dict set visited [$inst getName] 1
        lappend order [string map {\\ {}} [$inst getName]]
        if {[string match $lockup_family [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Q] getNet]
        } else {
            set net [[$inst findITerm QN] getNet]
            incr flops
        }
        if {$net eq "NULL"} {
            set fault "[$inst getName] drives nothing"
            break
        }
    }
    if {$fault eq "" && ![ends_at $net "scan_out\[$chain\]"]} {
        set fault "the last cell does not reach scan_out\[$chain\]"
    }
    if {$fault eq "" && (![dict exists $listed $chain] || [dict get $listed $chain] ne $order)} {
        set fault "the chain list differs from the design"
    }
    lappend lengths $flops
    incr traced $flops
    verdict "chain_$chain" [expr {$fault eq ""}] "$flops flops $fault"
}
# Every scan enable is driven from scan_en through its buffer tree, with an
# even number of inversions
set enabled 0
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $repeater $master]} {
            set flip [expr {[regexp {INV} $master] ? !$inverted : $inverted}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] $flip]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SE" && [[$inst getMaster] findMTerm SI] ne "NULL" && !$inverted} {
            incr enabled
        }
    }
}
verdict scan_enable [expr {$enabled == $scan_flops}] "$enabled of $scan_flops scan enables driven by scan_en"

set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : -1}]
verdict chain_balance [expr {[llength $lengths] == $target_chains && $spread >= 0 && $spread <= 1}] \
    "lengths [lsort -integer -unique $lengths]"
verdict chain_coverage [expr {$traced == $scan_flops && $scan_flops > 0}] \
    "$traced of $scan_flops scan flops in the chains"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
