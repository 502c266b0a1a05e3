# ============================================================================
# synth.tcl : gatesyn script, ASAP7 slow corner, mixed Vt
# ============================================================================
#
# gatesyn tools/synth.tcl engines=4 files=build/syn/rtl.f sdc=constraints/flow.sdc out=build/syn threads=4
# gatesyn --no-guess tools/synth.tcl top=trellis_detector_e4 engines=4 ...
#
# The file list holds one source a line, or '+incdir+DIR' and '+define+NAME=VALUE'.

foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        puts stderr "synth.tcl: expected key=value, got '$word'"
        exit 2
    }
    set option($key) $value
}
foreach key {engines files sdc out threads} {
    if {![info exists option($key)]} {
        puts stderr "synth.tcl: missing $key=..."
        exit 2
    }
}
set engines $option(engines)

# A derivative's top fixes ENGINES itself and holds the detector as u_detector
set top   trellis_detector
set scope ""
if {[info exists option(top)]} {
    set top   $option(top)
    set scope u_detector
}
set out $option(out)
file mkdir $out/reports

# ----------------------------------------------------------------------------
# Libraries: SS, 0.63 V, 100 C
# ----------------------------------------------------------------------------
# The RVT sequential library goes first, since the first file sets the units
# (ps, fF) and the SRAM's own Liberty is in ns and pF.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    if {$vt ne "RVT"} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
}
read_liberty $lib_dir/fakeram7_64x256.lib

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------
# Fractional drives crowd the pins, as the platform notes
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# Scan flops come in after the floorplan, clock gates only where instantiated
set_dont_use {SDF* ICG*}
# DFFHQx4 and DFFLQx4 have Q where every scan twin has QN, and latches have no twin
set_dont_use {DFFHQx4* DFFLQx4* DHLx* DLLx*}
# SLVT flops would fail the typical-only SRAM's hold at FF, so every flop is RVT or LVT
set_dont_use {DFF*_SL}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
set_thread_count $option(threads)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

set sources {}
set list [open $option(files)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        read_rtl -include $folder
    } elseif {[regexp {^\+define\+(.+)$} $line -> definition]} {
        read_rtl -define $definition
    } else {
        lappend sources $line
    }
}
close $list
if {$scope eq ""} {
    read_rtl -parameter ENGINES=$engines
}
read_rtl -top $top -ignore_assertions {*}$sources
link_design

# An always-enabled gate would otherwise be dropped
set clock_gates {}
foreach cell [get_cells -hierarchical *u_cell] {
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# The detector's constraints name its cells from its own top, so a
# derivative reads them inside the detector's instance
if {$scope ne ""} {
    current_instance $scope
}
read_sdc -read_dir /opt/signoff $option(sdc)
if {$scope ne ""} {
    current_instance
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out/stages -removed $out/reports/removed.txt
write_netlist -flat -paths $out/$top.v

report_results                   > $out/reports/results.txt
report_estimate -path_count 4    > $out/reports/estimate.txt
report_checks -path_count 20     > $out/reports/paths.txt
report_check_types -violators    > $out/reports/design_rules.txt
write_register_record -flat $out/reports/registers.tsv

# ----------------------------------------------------------------------------
# Cells by unit and by Vt
# ----------------------------------------------------------------------------
# Name below the detector, with dots between levels
proc local_name {name} {
    regsub -all {/} $name . name
    if {$::scope ne ""} {
        regsub "^$::scope\\." $name {} name
    }
    return $name
}

proc unit_of {name} {
    set name [local_name $name]
    if {[regexp {^g_engine\[([0-9]+)\]\.} $name -> engine]} {
        return "engine $engine"
    }
    switch -- [lindex [split $name .] 0] {
        u_input  { return input }
        u_store  { return store }
        u_output { return output }
        u_bridge -
        u_regs   { return control }
        default  { return top }
    }
}

set units [list input store]
for {set e 0} {$e < $engines} {incr e} {
    lappend units "engine $e"
}
lappend units output control top

set tally [dict create]
set worst [dict create]
set vt_total [dict create RVT 0 LVT 0 SLVT 0]
set faults {}
set macros 0
foreach cell [get_cells *] {
    set name   [get_full_name $cell]
    set master [get_property $cell ref_name]
    set unit   [unit_of $name]
    if {[get_property $cell is_macro]} {
        incr macros
        dict incr tally "$unit|macros"
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
        lappend faults "$name is $master, of no known Vt"
        continue
    }
    set vt [dict get {R RVT L LVT SL SLVT} $tag]
    dict incr tally "$unit|cells"
    dict incr tally "$unit|$vt"
    dict incr vt_total $vt
    set area [expr {[dict exists $tally "$unit|area"] ? [dict get $tally "$unit|area"] : 0.0}]
    dict set tally "$unit|area" [expr {$area + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr tally "$unit|flops"
        set slack [get_property [get_pins -of_objects $cell -filter {name == D}] slack_max]
        if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
            dict set worst $unit $slack
        }
        set reset_stage [regexp {^u_(core|port|apb)_reset\.} [local_name $name]]
        if {![regexp {^DFF[HL]QNx[123]_} $master] && !($reset_stage && [string match DFFASRHQNx1_* $master])} {
            lappend faults "$name is $master, which has no scan twin"
        }
    }
}

set report [open $out/reports/units.txt w]
puts $report "Cells of $top at ENGINES = $engines, SS 0.63 V 100 C, before scan and layout"
puts $report ""
puts $report [format "%-10s %8s %7s %10s %8s %8s %8s %7s" unit cells flops "area um2" RVT LVT SLVT macros]
set sum [dict create]
foreach unit $units {
    set row {}
    foreach field {cells flops area RVT LVT SLVT macros} {
        set value [expr {[dict exists $tally "$unit|$field"] ? [dict get $tally "$unit|$field"] : 0}]
        lappend row $value
        dict set sum $field [expr {([dict exists $sum $field] ? [dict get $sum $field] : 0) + $value}]
    }
    lassign $row cells flops area rvt lvt slvt unit_macros
    puts $report [format "%-10s %8d %7d %10.1f %8d %8d %8d %7d" $unit $cells $flops $area $rvt $lvt $slvt $unit_macros]
}
puts $report [format "%-10s %8d %7d %10.1f %8d %8d %8d %7d" total \
    [dict get $sum cells] [dict get $sum flops] [dict get $sum area] \
    [dict get $sum RVT] [dict get $sum LVT] [dict get $sum SLVT] [dict get $sum macros]]
set cells [dict get $sum cells]
set slvt_share [expr {$cells ? 100.0 * [dict get $vt_total SLVT] / $cells : 0.0}]
puts $report ""
puts $report [format "SLVT share %.1f%% of %d standard cells (budget 35%%)" $slvt_share $cells]
close $report

# Ideal clocks and wires by fan-out, as report_checks
set report [open $out/reports/unit_slack.txt w]
puts $report "Worst setup slack at the flops of each unit of $top, SS 0.63 V 100 C, before repair"
puts $report ""
puts $report [format "%-10s %10s" unit "slack ps"]
foreach unit $units {
    if {![dict exists $worst $unit]} {
        continue
    }
    set slack [dict get $worst $unit]
    if {$slack > 1e29} {
        puts $report [format "%-10s %10s" $unit untimed]
    } else {
        puts $report [format "%-10s %10.1f" $unit $slack]
    }
}
close $report

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set slvt_budget 35.0
if {$slvt_share > $slvt_budget} {
    lappend faults [format "SLVT is %.1f%% of the cells, over the %.0f%% leakage budget" $slvt_share $slvt_budget]
}
if {$macros != 2 * $engines} {
    lappend faults "$macros SRAM macros, where ENGINES = $engines needs [expr {2 * $engines}]"
}
if {$cells == 0} {
    lappend faults "the netlist holds no standard cell"
}

puts [format "SYNTH engines=%d cells=%d flops=%d area=%.1f slvt=%.1f%% macros=%d clock_gates=%d" \
    $engines $cells [dict get $sum flops] [dict get $sum area] $slvt_share $macros [llength $clock_gates]]
if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
        puts stderr "SYNTH FAIL: $fault"
    }
    exit 1
}
