# ============================================================================
# hrs_slice_shift.sdc : slice constraints, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 10000.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# Port budgets
# Shift runs every clock at 10 ns, and each side of a port takes half of it.
set input_budget  5000.0
set output_budget 5000.0

# A chain crosses from one segment to the next in the half cycle between the
# falling edge, which opens the lock-up latch behind scan_out, and the next
# rising edge. Each slice takes 1 ns of those 5 ns, from the falling edge to
# scan_out and from scan_in to the capture setup.
set scan_output_budget 1000.0
set scan_input_budget  1000.0

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# test_mode is held high, which bypasses the reset register. scan_en is left
# free, so that its transition to every SE pin and clock-gate test enable is
# timed within the shift cycle. The D paths are then timed at the shift
# period beside the SI paths, which covers a capture at that period.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] hrs_slice_common.sdc]

set_input_delay {*}$outside -max $input_max [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# These replace the half-cycle delays that the common constraints give the
# scan ports, so that each keeps its 1 ns.
set_input_delay  {*}$outside -max [expr {$period - $scan_input_budget}] [get_ports scan_in*]
set_input_delay  {*}$outside -min $input_min [get_ports scan_in*]
set_output_delay {*}$outside -clock_fall -max [expr {$period - $scan_output_budget}] [get_ports scan_out*]
set_output_delay {*}$outside -clock_fall -min $output_min [get_ports scan_out*]
