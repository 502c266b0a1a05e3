# ---------------------------------------------------------------------------
# report_utilization.tcl : core utilization and cell count of one stage
# ---------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source [file join $flow_dir backend_settings.tcl]

set stage $::env(STAGE)
if {$stage ni {floorplan routed}} {
    error "STAGE must be floorplan or routed, not $stage"
}

read_db $::env(DATABASE)

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

if {$stage eq "routed"} {
    set routed_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            incr routed_nets
        }
    }
    if {$routed_nets == 0} {
        error "the database holds no routed wire"
    }
}

# ---------------------------------------------------------------------------
# Cells by kind
# ---------------------------------------------------------------------------
# At the floorplan every flop outside the synchronizers is counted at the
# size of its scan twin, and the lockup latches that the stitch adds are
# counted ahead, as flow/floorplan.tcl sized the core
foreach kind {standard scan lockup sram tap fill} {
    set count($kind) 0
    set area($kind)  0.0
}
proc add {kind master} {
    incr ::count($kind)
    set ::area($kind) [expr {$::area($kind) + [master_area $master]}]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        add sram $master
    } elseif {[$master getName] eq $tap_cell || [$master getType] eq "CORE_WELLTAP"} {
        add tap $master
    } elseif {[$master getName] in $fill_cells || [$master getType] eq "CORE_SPACER"} {
        add fill $master
    } else {
        if {$stage eq "floorplan"} {
            set twin [scan_twin [$master getName]]
            if {$twin ne "" && ![scan_excluded [$inst getName]]} {
                set master [$db findMaster $twin]
            }
        }
        if {[$master findMTerm SI] ne "NULL"} {
            incr count(scan)
        }
        add standard $master
    }
}
if {$stage eq "floorplan"} {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        add lockup [$db findMaster $lockup_cell]
    }
}

if {$count(sram) == 0} {
    error "no SRAM in the database"
}
if {$count(standard) == 0} {
    error "no standard cell in the database"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set logic [expr {$area(standard) + $area(lockup) + $area(sram)}]
set title [dict get {floorplan "at the floorplan" routed "after routing and repair"} $stage]

set report [open $::env(REPORT) w]
puts $report "Core utilization $title"
puts $report ""
puts $report [format "  %-34s %s" database $::env(DATABASE)]
puts $report [format "  %-34s %.3f x %.3f um, %.1f um2" core \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts $report ""
puts $report [format "  %-34s %8s %10s %8s" cells count "area um2" core]
foreach {kind label} {
    standard "standard cells"
    lockup   "lockup latches, before the stitch"
    sram     "SRAMs"
    tap      "taps and end caps"
    fill     "fill and decaps"
} {
    if {$kind eq "lockup" && $stage ne "floorplan"} {
        continue
    }
    puts $report [format "  %-34s %8d %10.1f %7.2f%%" $label $count($kind) $area($kind) \
        [expr {100 * $area($kind) / $core_area}]]
}
puts $report [format "  %-34s %8d" "scan flops among the standard cells" $count(scan)]
puts $report ""
puts $report [format "  %-34s %7.2f%%" "utilization, taps not counted" [expr {100 * $logic / $core_area}]]
puts $report [format "  %-34s %7.2f%%" "utilization, taps counted" \
    [expr {100 * ($logic + $area(tap)) / $core_area}]]
puts $report [format "  %-34s %8d" "cells, without taps and fill" \
    [expr {$count(standard) + $count(lockup) + $count(sram)}]]
close $report
