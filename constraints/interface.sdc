# ============================================================================
# interface.sdc : ports, crossings and derates shared by every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Cell lookup
# ----------------------------------------------------------------------------
# The layout's netlist is flat, with dotted names. Synthesis keeps the units
# as modules and shows the same cells with '/' between the levels. The
# four-engine derivative holds the detector as u_detector, whose flat names
# carry that prefix. A pattern that finds no cell is an error, so that no
# exception loses its ends.
proc cells_named {pattern} {
    foreach scope {{} u_detector.} {
        foreach name [list $scope$pattern [string map {. /} $scope$pattern]] {
            set found [get_cells -quiet $name]
            if {[llength $found]} {
                return $found
            }
        }
    }
    error "no cell matches $pattern"
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set stream_inputs  [get_ports {smp_valid smp_last smp_data* dec_ready}]
set stream_outputs [get_ports {smp_ready dec_valid dec_last dec_data*}]
set apb_inputs     [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs    [get_ports {prdata* pready pslverr}]
set core_inputs    [get_ports {rst_n scan_en test_mode scan_in*}]
set core_outputs   [get_ports {scan_out*}]
set apb_reset      [get_ports presetn]

# ----------------------------------------------------------------------------
# Drivers and loads (fF)
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $stream_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $apb_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $core_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $apb_reset

set_load $stream_load $stream_outputs
set_load 10.0         $apb_outputs
set_load 10.0         $core_outputs

# ----------------------------------------------------------------------------
# Port delays, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

set_input_delay  {*}$core_edge -max $sample_input_delay    $stream_inputs
set_input_delay  {*}$core_edge -min 0                      $stream_inputs
set_output_delay {*}$core_edge -max $decision_output_delay $stream_outputs
set_output_delay {*}$core_edge -min 0                      $stream_outputs

set_input_delay  {*}$apb_edge  -max $apb_delay             $apb_inputs
set_input_delay  {*}$apb_edge  -min 0                      $apb_inputs
set_output_delay {*}$apb_edge  -max $apb_delay             $apb_outputs
set_output_delay {*}$apb_edge  -min 0                      $apb_outputs

set_input_delay  {*}$core_edge -max $core_other_delay      $core_inputs
set_input_delay  {*}$core_edge -min 0                      $core_inputs
set_output_delay {*}$core_edge -max $core_other_delay      $core_outputs
set_output_delay {*}$core_edge -min 0                      $core_outputs

set_input_delay  {*}$apb_edge  -max $apb_other_delay       $apb_reset
set_input_delay  {*}$apb_edge  -min 0                      $apb_reset

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
set core_reset_stages   [cells_named u_core_reset.stage_q*]
set apb_reset_stages    [cells_named u_apb_reset.stage_q*]
set bridge_reset_stages [cells_named u_bridge_reset.stage_q*]

# rst_n reaches only the D pin of the core reset synchronizer's first stage, so only its wire is bounded
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n] -to $core_reset_stages
# rst_n is asynchronous to clk, so it has no hold relation at that pin
set_false_path -hold -from [get_ports rst_n] -to $core_reset_stages
# presetn clears the APB reset synchronizer without a clock, so only its wire is bounded
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn] -to $apb_reset_stages
# presetn has no hold relation to pclk at the clear pins
set_false_path -hold -from [get_ports presetn] -to $apb_reset_stages
# The cleared output enters the bridge reset synchronizer's first stage at any time, so that path is bounded to one period
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn] -to $bridge_reset_stages
# The bridge reset synchronizer samples the cleared output asynchronously, so no hold relation exists
set_false_path -hold -from [get_ports presetn] -to $bridge_reset_stages
# The cleared output gates pready, which falls with presetn between edges, so that path is bounded to one period
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn] -to [get_ports pready]
# pready falls with presetn without a clock, so no hold relation exists
set_false_path -hold -from [get_ports presetn] -to [get_ports pready]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
set core_sync_stages [cells_named u_regs.u_sync_*.stage_q*]
set apb_sync_stages  [cells_named u_bridge.u_sync_*.stage_q*]
set held_request     [concat [cells_named u_bridge.address*] [cells_named u_bridge.write_data*] \
                          [cells_named u_bridge.write_access*]]
set held_response    [concat [cells_named u_regs.read_data*] [cells_named u_regs.read_error*]]

# The request enters the two-stage synchronizers of the register file: its wire is bounded to one core period
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to $core_sync_stages
# The request is asynchronous to clk, so no hold relation exists
set_false_path -hold -from [get_clocks pclk] -to $core_sync_stages
# The acknowledge and the core reset status enter the bridge's synchronizers: bounded to one core period
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $apb_sync_stages
# The acknowledge and the core reset status are asynchronous to pclk, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to $apb_sync_stages
# Address, write data and direction load only while the request is low and hold until the acknowledge, which comes two core cycles after the request at least
set_max_delay -ignore_clock_latency $clk_period -from $held_request -to [get_clocks clk]
# Address, write data and direction are read only while held, so no hold relation exists
set_false_path -hold -from $held_request -to [get_clocks clk]
# Read data and error change only on an access, and the next access follows the bridge's sight of the acknowledge falling, so they hold while the bridge can see it high, across a core reset too
set_max_delay -ignore_clock_latency $clk_period -from $held_response -to [get_clocks pclk]
# Read data and error are sampled only while held, so no hold relation exists
set_false_path -hold -from $held_response -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its own delays get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
