# ============================================================================
# hrs_slice_func.sdc : slice constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 888.9
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# Port budgets
# 140 ps from an input pin to its capture and 150 ps from the clock to an
# output pin leave the top about 510 ps for its wire and crossbar, after
# uncertainty, clock variation and tap spread.
set input_budget  140.0
set output_budget 150.0

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Functional mode holds scan_en and test_mode low, which selects the flops'
# data inputs, the registered reset and the clock gates' functional enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] hrs_slice_common.sdc]

set_input_delay {*}$outside -max $input_max [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_en test_mode}]
