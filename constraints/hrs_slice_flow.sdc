# ============================================================================
# hrs_slice_flow.sdc : slice constraints for synthesis and layout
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

source [file join [file dirname [info script]] hrs_slice_common.sdc]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# scan_en and test_mode are left free here, so that layout times the scan
# paths for hold and builds the enable trees. They change only between scan
# patterns, so they get the whole cycle rather than the port budget.
set_input_delay {*}$outside 30.0 [get_ports {scan_en test_mode}]
