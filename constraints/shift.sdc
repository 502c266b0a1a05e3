# ============================================================================
# shift.sdc : scan shift at 100 MHz on both clock ports
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks (ps)
# ----------------------------------------------------------------------------
set clk_period  10000
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold  8  [get_clocks pclk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Scan enable is held on, so every chain shifts from scan_in to scan_out
set_case_analysis 1 [get_ports scan_en]
# Test mode is held on, which bypasses the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port budgets and loads against the tester (ps, fF)
# ----------------------------------------------------------------------------
set sample_input_delay    2000
set decision_output_delay 2000
set apb_delay             2000
set core_other_delay      2000
set apb_other_delay       2000

set stream_load           10.0

source [file join [file dirname [info script]] interface.sdc]
