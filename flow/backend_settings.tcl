# ---------------------------------------------------------------------------
# backend_settings.tcl : clock tree, routing and hand-off settings
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF, both in one session. The platform
# has one set of wire values, so both corners share the same RC.
set corner_library_files {
    asap7sc7p5t_AO_%sVT_%s_nldm_211120.lib.gz
    asap7sc7p5t_INVBUF_%sVT_%s_nldm_220122.lib.gz
    asap7sc7p5t_OA_%sVT_%s_nldm_211120.lib.gz
    asap7sc7p5t_SIMPLE_%sVT_%s_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_%sVT_%s_nldm_220123.lib
}
set library_vts        {R L SL}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
set port_buffer        BUFx4f_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Clock tree (ps, um)
# ---------------------------------------------------------------------------
# SLVT clock buffers hold the larger derivative's insertion delay to the
# release's. A skew limit of 0 builds the tree for no skew on purpose, and
# timing repair then keeps the tree as built.
set clock_buffers      {BUFx12f_ASAP7_75t_SL}
set clock_root_buffer  BUFx16f_ASAP7_75t_SL
set clock_wire_layer   M5
set clock_max_skew     0
set clock_cluster_size 32
set clock_cluster_diameter 25

# A clock gate whose clock pin sees a slower edge than this at SS gets a
# buffer of its own, this share of the way from the net's driver
set gate_feed_slew     40
set gate_feed_share    0.9
set gate_feed_buffer   BUFx12f_ASAP7_75t_SL

# On the routed tree, buffers of early branches take a slower Vt in this
# order until the register arrivals at SS span no more than the spread of
# their clock, with the latest register kept that far (ps) ahead of its
# arrival
set clock_balance_spread {clk 27 pclk 4}
set clock_balance_guard  0.5
set clock_balance_vts    {SL L R}

# SRAM clock pins are tapped from the register tree ahead of the mean
# register arrival at FF, which holds the macro's 50 ps hold time. The aim
# keeps 5 ps over the budget for what routed wires change.
set sram_advance_ff    40
set sram_advance_aim   45
set sram_tap_buffer    BUFx6f_ASAP7_75t_L
set sram_tap_reach     120

# A gated clock with this few registers or fewer may be left without a tree
set small_gated_clock  10
set gated_clock_buffer BUFx4f_ASAP7_75t_L

# ---------------------------------------------------------------------------
# Timing repair (ps)
# ---------------------------------------------------------------------------
set setup_margin_cts   15
set hold_margin        10
set setup_margin_grt   5
set setup_margin_eco   0
set hold_margin_eco    5

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# M2 carries most pin access, so it keeps more room than the layers above
set route_layer_adjustments {
    M2 0.45
    M3 0.30
    M4 0.25
    M5 0.20
    M6 0.15
    M7 0.15
}

# ---------------------------------------------------------------------------
# Detailed route and fill
# ---------------------------------------------------------------------------
# Each threshold voltage needs fill of its own kind beside it
set fill_cells {}
foreach vt $library_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
set extraction_rules   rcx_patterns.rules

# ---------------------------------------------------------------------------
# Change in metal alone
# ---------------------------------------------------------------------------
# Layers of the nets that a change on spare cells adds
set spare_change_layers M2-M3

# ---------------------------------------------------------------------------
# Shared procedures
# ---------------------------------------------------------------------------
# Standard cell libraries of one corner (SS, FF or TT)
proc corner_libraries {corner} {
    set paths {}
    foreach vt $::library_vts {
        foreach pattern $::corner_library_files {
            lappend paths $::platform_dir/lib/NLDM/[format $pattern $vt $corner]
        }
    }
    return $paths
}

# FF libraries beside the SS ones of setup.tcl, and one scene for each
proc define_corners_ss_ff {} {
    set slow [lmap library [get_libs *_SS_*] {get_name $library}]
    set fast [corner_libraries FF]
    foreach path $fast {
        read_liberty $path
    }
    define_scene ss -liberty [concat $slow $::macro_master]
    define_scene ff -liberty [concat $fast $::macro_master]
}

# Inputs with a timed path to an output
proc port_to_port_starts {} {
    set starts {}
    foreach port [all_inputs] {
        if {[llength [find_timing_paths -from $port -to [all_outputs] -path_delay max]]} {
            lappend starts $port
        }
    }
    return $starts
}

# Cells between those inputs and the outputs
proc port_to_port_cells {starts} {
    set reached {}
    foreach cell [get_fanout -from $starts -flat -only_cells] {
        dict set reached [get_full_name $cell] 1
    }
    set cells {}
    foreach cell [get_fanin -to [all_outputs] -flat -only_cells] {
        set name [get_full_name $cell]
        if {$name ne "" && [dict exists $reached $name]} {
            lappend cells $cell
        }
    }
    return $cells
}

# Setup repair with the port-to-port paths set apart. This timer derates the
# clock path of a port budget's reference register differently at launch and
# at capture, so these paths read about 50 ps worse than at sign-off. Left
# in, they stop the repair of every other path. Their cells are held as they
# are meanwhile, so that the repair takes none of their slack for area.
proc repair_setup {margin args} {
    set starts [port_to_port_starts]
    if {![llength $starts]} {
        repair_timing -setup -setup_margin $margin {*}$args
        return
    }
    set held [port_to_port_cells $starts]
    puts "set apart for setup repair: paths from [lmap port $starts {get_name $port}] to outputs, [llength $held] cells"

    set_false_path -from $starts -to [all_outputs]
    set_dont_touch $held
    repair_timing -setup -setup_margin $margin {*}$args
    unset_dont_touch $held
    unset_path_exceptions -from $starts -to [all_outputs]
}

# Standard cells without fill and taps, and their area
proc report_cells {} {
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set count 0
    set area  0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    puts [format "standard cells %d, area %.1f um2" $count $area]
}

# Late rising or falling slew at a pin in one scene
proc late_slew {pin scene} {
    with_output_to_variable text {report_slews -scene $scene $pin}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "no slew at [get_full_name $pin] in $scene"
    }
    return [expr {max($rise, $fall)}]
}

# Rising clock arrival at a pin in one scene, midway between early and late
proc clock_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# Clock pins of the edge-triggered registers of a clock, without macros and
# clock gates
proc register_clock_pins {clock} {
    set macros {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master isBlock]} {
                lappend macros [$master getName]
            }
        }
    }
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        if {[get_name $cell] in $macros || [get_property $cell is_clock_gate]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}
