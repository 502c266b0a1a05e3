# ---------------------------------------------------------------------------
# views.tcl : hand-off views of the routed block, one view a session
# ---------------------------------------------------------------------------

set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname $flow_dir]
set platform_dir $::env(PLATFORM_DIR)
set views_dir    $::env(VIEWS_DIR)
set view         $::env(VIEW)
source [file join $flow_dir settings.tcl]
source [file join $flow_dir backend_settings.tcl]
source [file join $flow_dir parasitics.tcl]
set_thread_count $::env(THREADS)

# ss and ff write the timing model of their corner, func and shift the
# constraints of their mode
if {$view ni {ss ff func shift}} {
    error "VIEW must be ss, ff, func or shift, not $view"
}
set corner [expr {$view eq "ff" ? "FF" : "SS"}]
set spef   $views_dir/$design_name.spef

# ---------------------------------------------------------------------------
# Libraries of one corner alone
# ---------------------------------------------------------------------------
# With both corners loaded, the FF view would take the SS clock-to-output
foreach path [corner_libraries $corner] {
    read_liberty $path
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The SS session extracts, and the others read its SPEF. The platform has
# one set of wire values, so both corners share it.
if {$view eq "ss"} {
    extract_routed_parasitics $spef
} else {
    read_spef $spef
}
set ::clock_tree_built 1

# ---------------------------------------------------------------------------
# Mode constraints
# ---------------------------------------------------------------------------
# Each mode's SDC is written by the timer from the constraint files as read
# on the routed netlist, rather than copied. The files place the port
# budgets with the sign-off command's helper and find cells with Tcl
# procedures, which a chip's timer does not have. The written file holds
# plain commands on the routed netlist's names, with the mean clock arrival
# fixed as a reference pin of the routed tree at SS. The parasitics are read
# first because the reference pin is chosen from the routed arrivals.
if {$view in {func shift}} {
    read_sdc [file join $project_dir constraints $view.sdc]
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $views_dir/${design_name}_$view.sdc
    exit
}

# ---------------------------------------------------------------------------
# Functional constraints without port drivers
# ---------------------------------------------------------------------------
# The drivers would be counted into every arc of the timing model, and the
# top brings its own
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc [file join $project_dir constraints func.sdc]
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell
set_propagated_clock [all_clocks]

# The constraints set port loads, which the timer counts right only once the
# parasitics are read after them
read_spef $spef

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
set lib_corner [string tolower $corner]
set lib_path   $views_dir/${design_name}_$lib_corner.lib
write_timing_model -library_name ${design_name}_$lib_corner $lib_path

# The model carries no leakage, so the block's total at this corner is put
# in beside its area, in the library's own unit
with_output_to_variable power_text {report_power -digits 6}
if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power_text -> leakage_watts]} {
    error "no leakage total in the power report"
}
set lib_file [open $lib_path]
set lib_text [read $lib_file]
close $lib_file
set scales {W 1 mW 1e-3 uW 1e-6 nW 1e-9 pW 1e-12}
if {![regexp {leakage_power_unit : 1(\w+);} $lib_text -> unit] || ![dict exists $scales $unit]} {
    error "no leakage power unit in $lib_path"
}
set leakage [format %.1f [expr {$leakage_watts / [dict get $scales $unit]}]]
if {![regsub {(\n( *)area : [^;]+;)} $lib_text "\\1\n\\2cell_leakage_power : $leakage;" lib_text]} {
    error "no cell area in $lib_path"
}
set lib_file [open $lib_path w]
puts -nonewline $lib_file $lib_text
close $lib_file
puts "leakage at $corner: $leakage $unit"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {$view ne "ss"} {
    exit
}

# ---------------------------------------------------------------------------
# Abstract and netlist
# ---------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
write_verilog $views_dir/$design_name.v

# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------
# Signal pins only, since the supply pins are straps across the block and
# stand in the LEF. Each pin is numbered along its edge from 1, west to east
# on the south and north edges and south to north on the west and east.
set die  [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name   [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        lappend shapes {*}[$bpin getBoxes]
    }
    if {[llength $shapes] != 1} {
        error "pin $name has [llength $shapes] shapes, one expected"
    }
    set box [lindex $shapes 0]
    if {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } else {
        error "pin $name touches no edge of the die"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set along [expr {$edge in {south north} ? $x : $y}]
    lappend pins [list $edge $along $name [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] $x $y]
}

set csv [open $views_dir/${design_name}_pins.csv w]
puts $csv "position,name,direction,edge,layer,x_um,y_um"
foreach edge {south west north east} {
    set position 0
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $pin edge along name direction layer x y
        puts $csv [format "%d,%s,%s,%s,%s,%.3f,%.3f" [incr position] $name $direction $edge $layer $x $y]
    }
}
close $csv
puts "pins: [llength $pins] signal pins written"
