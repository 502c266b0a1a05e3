# ============================================================================
# func.sdc : functional mode, 800 MHz core and 200 MHz APB
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks (ps)
# ----------------------------------------------------------------------------
set clk_period  1250
set pclk_period 5000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 35  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan enable is held off, so every flop captures its functional data
set_case_analysis 0 [get_ports scan_en]
# Test mode is held off, so the reset synchronizers and clock gates work as in the chip
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port budgets (ps) and stream load (fF)
# ----------------------------------------------------------------------------
set sample_input_delay    500
set decision_output_delay 550
set apb_delay             2000
set core_other_delay      [expr {0.4 * $clk_period}]
set apb_other_delay       [expr {0.4 * $pclk_period}]

set stream_load           4.0

source [file join [file dirname [info script]] interface.sdc]
