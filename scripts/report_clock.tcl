# ---------------------------------------------------------------------------
# report_clock.tcl : clock skew, insertion delay and SRAM clock advance
# ---------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source [file join $flow_dir backend_settings.tcl]

define_corners_ss_ff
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
    foreach scene {ss ff} {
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
# SRAM clock advance
# ---------------------------------------------------------------------------
say ""
say "SRAM clock pins against the mean register arrival of clk (ps)"
say ""
say [format "  %-48s %10s %10s %10s %10s" SRAM "arrival ss" "advance ss" "arrival ff" "advance ff"]
set least inf
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set pin [get_pins [$inst getName]/clk]
    set row {}
    foreach scene {ss ff} {
        set arrival [clock_arrival $pin clk $scene]
        lappend row $arrival [expr {$register_mean(clk,$scene) - $arrival}]
    }
    set least [expr {min($least, [lindex $row 3])}]
    incr srams
    say [format "  %-48s %10.1f %10.1f %10.1f %10.1f" [string map {\\ {}} [$inst getName]] {*}$row]
}
if {$srams == 0} {
    error "no $macro_master found"
}

set verdict [expr {$least >= $sram_advance_ff ? "PASS" : "FAIL"}]
say ""
say [format "%s least SRAM clock advance at FF %.1f ps, budget %d ps" $verdict $least $sram_advance_ff]
close $report

if {$verdict ne "PASS"} {
    error "SRAM clock advance at FF is $least ps, under the budget of $sram_advance_ff ps"
}
