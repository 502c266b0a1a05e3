# ---------------------------------------------------------------------------
# settings.tcl : floorplan, grid, scan and placement settings
# ---------------------------------------------------------------------------

# The released detector, or the four-engine derivative that DESIGN names
set design_name       trellis_detector
if {[info exists ::env(DESIGN)]} {
    set design_name   $::env(DESIGN)
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set core_utilization  0.46
set aspect_ratio      1.4
set core_margin       1.08
# Core outlines fixed from the derivation of each netlist at 46% utilization
# and 1.4:1: the release's at RTL freeze (commit 324ba63), the derivative's
# at its trial synthesis (commit b5c8193)
set frozen_cores {
    trellis_detector    {240.894 171.720}
    trellis_detector_e4 {287.388 204.660}
}
set frozen_core       [dict get $frozen_cores $design_name]
set corner_room       10.0
set macro_master      fakeram7_64x256
set metric_bank_name  *u_store*g_bank*u_bank*
set window_store_name *g_engine*u_window_store*

# Halo on every side of an SRAM: eight rows, forty sites and 45 M4 tracks,
# so that rows, sites and pins stay in step around it
set macro_halo        2.16

# The channel holds the stream registers, their selects and the hold buffers
# of the bank inputs at this density
set channel_density   0.55
set hold_buffers_per_input 5

set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
set signal_layers     M2-M7
set clock_layers      M4-M7
set top_signal_layer  M7
set south_pin_layer   M5
set west_pin_layer    M4
set supply_pin_layer  M7

# ---------------------------------------------------------------------------
# Power grid (um)
# ---------------------------------------------------------------------------
set rail_width        0.018
set core_m5_straps    {-width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300}
set core_m6_straps    {-width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513}
set core_m7_straps    {-width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.000}
set sram_m5_straps    {-width 0.120 -spacing 2.580 -pitch 5.4  -offset 2.000}
set sram_m6_straps    {-width 0.288 -spacing 2.412 -pitch 5.4  -offset 1.000}

# The chip's M8 straps cross the M7 straps at this pitch, VDD a quarter
# pitch and VSS three quarters above each multiple of it. IR drop is judged
# with sources on every crossing of a strap with one of its own net.
set chip_m8_pitch     21.6
set power_sources_file [dict get {
    trellis_detector    power_sources.toml
    trellis_detector_e4 power_sources_e4.toml
} $design_name]

# V6 cuts at the default pitch stand 34 nm apart where the deck wants 45
set v6_cut_pitch      0.078

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chains       8
set lockup_cell       DLLx1_ASAP7_75t_R
# Each chain's last flop reaches its scan_out port through a buffer of its
# own, so that the port never shares a net with functional loads
set scan_out_buffer   BUFx2_ASAP7_75t_R

# Synchronizer and reset synchronizer flops stay out of the chains: the
# stages of every u_sync_* and of both reset synchronizers (core and APB)
set scan_excluded     {*u_sync_*.stage_q* *u_*_reset.stage_q*}

# Plain flop and its scan twin, by drive strength; Vt is kept
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density     0.60
set route_adjustment  0.25
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

# Flops and latches stay off SLVT, for the hold of the SRAM inputs
lappend dont_use_cells DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL \
    DLL*_ASAP7_75t_SL ASYNC_DFF*_ASAP7_75t_SL

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Two groups beside the registers of each unit, each on a tie cell of its
# own, for a later change in metal alone. The engines' units are found in
# the netlist, one for each engine.
set spare_scope       [dict get {
    trellis_detector    {}
    trellis_detector_e4 u_detector.
} $design_name]
set spare_units {
    input     u_input.*
    store     u_store.*
    output    u_output.*
    registers u_regs.*
}
set spare_engine_pattern g_engine?%d?.*
set spare_groups      2
set spare_tie         TIELOx1_ASAP7_75t_R
set spare_mix {
    NAND2x1_ASAP7_75t_R  3
    NOR2x1_ASAP7_75t_R   3
    INVx1_ASAP7_75t_R    3
    BUFx2_ASAP7_75t_R    2
    AOI22x1_ASAP7_75t_R  2
    OAI21x1_ASAP7_75t_R  2
    XNOR2x1_ASAP7_75t_R  1
    SDFHx1_ASAP7_75t_R   2
}
