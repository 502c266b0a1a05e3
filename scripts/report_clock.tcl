# ---------------------------------------------------------------------------
# report_clock.tcl : clock skew, insertion delay and SRAM clock advance
# ---------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source [file join $flow_dir backend_settings.tcl]

# Typical libraries go in first, for the skew, insertion delay and slew at
# TT. The kit has no typical SLVT flop, and the design uses none.
set typical_libraries {}
foreach path [corner_libraries TT] {
    if {[file exists $path]} {
        lappend typical_libraries $path
        read_liberty $path
    }
}
define_corners_ss_ff
define_scene tt -liberty [concat $typical_libraries $macro_master]
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set report [open $::env(REPORT) w]

proc say {line} {
    puts $::report $line
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set parasitics "extracted from the routed wires"
    extract_parasitics -ext_model_file $platform_dir/$extraction_rules -for_timing
} else {
    set parasitics "estimated from the placement"
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

# ---------------------------------------------------------------------------
# Register arrivals
# ---------------------------------------------------------------------------
# A clock port that drives a register clock pin itself has no tree, and its
# arrivals would mean nothing
set clocks {clk pclk}
foreach clock $clocks {
    foreach load [[$block findNet $clock] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
            error "$clock drives [[$load getInst] getName] without a tree"
        }
    }
}

say "Clock arrivals at the register clock pins, propagated trees, parasitics $parasitics (ps)"
say "Each arrival is midway between the early and the late one of its corner."
say ""
say [format "  %-6s %-6s %10s %10s %10s %10s %10s" clock corner registers earliest mean latest skew]
foreach clock $clocks {
    set pins [register_clock_pins $clock]
    foreach scene {ss tt ff} {
        set arrivals [lmap pin $pins {clock_arrival $pin $clock $scene}]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest   [tcl::mathfunc::max {*}$arrivals]
        set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set register_mean($clock,$scene) $mean
        say [format "  %-6s %-6s %10d %10.1f %10.1f %10.1f %10.1f" $clock $scene [llength $pins] \
            $earliest $mean $latest [expr {$latest - $earliest}]]
    }
}

# ---------------------------------------------------------------------------
# Clock slew at TT
# ---------------------------------------------------------------------------
say ""
say "Worst clock slew at TT by kind of clock pin (ps)"
say ""
say [format "  %-6s %-14s %10s %10s  %s" clock kind pins slew pin]
set worst_slew 0.0
foreach clock $clocks {
    set kinds [dict create registers [register_clock_pins $clock] "clock gates" {} SRAMs {}]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set lib_cell [get_lib_cells -quiet */$master]
        if {$master eq $macro_master} {
            set pin [get_pins [$inst getName]/clk]
            set kind SRAMs
        } elseif {[llength $lib_cell] && [get_property [lindex $lib_cell 0] is_clock_gate]} {
            set pin [get_pins [$inst getName]/CLK]
            set kind "clock gates"
        } else {
            continue
        }
        if {![catch {clock_arrival $pin $clock tt}]} {
            dict lappend kinds $kind $pin
        }
    }
    dict for {kind pins} $kinds {
        if {![llength $pins]} {
            continue
        }
        set slew 0.0
        set where ""
        foreach pin $pins {
            set value [late_slew $pin tt]
            if {$value > $slew} {
                set slew  $value
                set where [get_full_name $pin]
            }
        }
        set worst_slew [expr {max($worst_slew, $slew)}]
        say [format "  %-6s %-14s %10d %10.1f  %s" $clock $kind [llength $pins] $slew $where]
    }
}

# ---------------------------------------------------------------------------
# SRAM clock advance
# ---------------------------------------------------------------------------
say ""
say "SRAM clock pins against the mean register arrival of clk (ps)"
say ""
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend srams $inst
    }
}
if {[llength $srams] == 0} {
    error "no $macro_master found"
}

# The name column widens for a derivative's longer names
set width [tcl::mathfunc::max 48 {*}[lmap inst $srams {string length [string map {\\ {}} [$inst getName]]}]]
say [format "  %-*s %10s %10s %10s %10s" $width SRAM "arrival ss" "advance ss" "arrival ff" "advance ff"]
set least inf
foreach inst $srams {
    set pin [get_pins [$inst getName]/clk]
    set row {}
    foreach scene {ss ff} {
        set arrival [clock_arrival $pin clk $scene]
        lappend row $arrival [expr {$register_mean(clk,$scene) - $arrival}]
    }
    set least [expr {min($least, [lindex $row 3])}]
    say [format "  %-*s %10.1f %10.1f %10.1f %10.1f" $width [string map {\\ {}} [$inst getName]] {*}$row]
}

set verdict [expr {$least >= $sram_advance_ff ? "PASS" : "FAIL"}]
say ""
say [format "%s least SRAM clock advance at FF %.1f ps, budget %d ps" $verdict $least $sram_advance_ff]
close $report

if {$verdict ne "PASS"} {
    error "SRAM clock advance at FF is $least ps, under the budget of $sram_advance_ff ps"
}
