# ============================================================================
# flow.sdc : synthesis and layout, functional clocks, test ports free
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
# scan_en and test_mode get no case analysis here. The scan paths are then
# timed at the functional clocks, so hold repair covers shift as well.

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

# ----------------------------------------------------------------------------
# Static test controls
# ----------------------------------------------------------------------------
# scan_en holds still in every mode, and its budget counts against clk, so
# its paths into pclk registers are not timed
set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
# Every sign-off mode fixes test_mode by case analysis, so no path from it is
# timed there. Left in, its reset bypass into every synchronous reset reads
# as a functional path from an input and takes setup repair. Hold stays, so
# that the clock gates' test enables remain timed endpoints.
set_false_path -setup -from [get_ports test_mode]
# With test_mode free, rst_n reaches smp_ready and dec_valid through the same
# bypass. Only scan shift uses that path, and the shift mode times it at
# 100 MHz; in functional mode the ports are gated by a register.
set_false_path -setup -from [get_ports rst_n] -to [get_ports {smp_ready dec_valid}]
