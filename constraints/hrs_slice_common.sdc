# ============================================================================
# hrs_slice_common.sdc : slice port budgets, environment and derates
# ============================================================================
# Sourced by every slice mode file after its clock and case analysis, with
# $period set in ps.

# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
# Each output carries its own heaviest and lightest load of the routed top.
# Inputs keep a driving cell, since sign-off takes an input's slew only at a
# pad, and flat timing carries the top's own slew at every slice pin.
set port_driver BUFx4_ASAP7_75t_R

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
source [file join [file dirname [info script]] hrs_slice_boundary.sdc]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% both ways.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Each mode sets $input_budget (pin to capture) and $output_budget (mean
# clock arrival to pin). No output changes within 30 ps of the clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set input_max  [expr {$period - $input_budget}]
set input_min  30.0
set output_max [expr {$period - $output_budget}]
set output_min -30.0

# Reset and control from the top
set control_in [get_ports {rst_n ctl_*}]
set_input_delay  {*}$outside -max $input_max  $control_in
set_input_delay  {*}$outside -min $input_min  $control_in

# Status to the top
set status_out [get_ports {sts_*}]
set_output_delay {*}$outside -max $output_max $status_out
set_output_delay {*}$outside -min $output_min $status_out

# MAC receive
set mac_rx_in [get_ports {mac_rx_valid mac_rx_data* mac_rx_sideband*}]
set_input_delay  {*}$outside -max $input_max  $mac_rx_in
set_input_delay  {*}$outside -min $input_min  $mac_rx_in
set_output_delay {*}$outside -max $output_max [get_ports mac_rx_credit]
set_output_delay {*}$outside -min $output_min [get_ports mac_rx_credit]

# MAC transmit and link state
set mac_tx_out [get_ports {mac_tx_valid mac_tx_data* mac_tx_sideband* mac_core_ready}]
set mac_tx_in  [get_ports {mac_tx_credit mac_link_fault}]
set_output_delay {*}$outside -max $output_max $mac_tx_out
set_output_delay {*}$outside -min $output_min $mac_tx_out
set_input_delay  {*}$outside -max $input_max  $mac_tx_in
set_input_delay  {*}$outside -min $input_min  $mac_tx_in

# Allocator
set alloc_out [get_ports {alloc_count* alloc_drain* alloc_tx_credit*}]
set alloc_in  [get_ports {alloc_grant_valid alloc_grant_queue*}]
set_output_delay {*}$outside -max $output_max $alloc_out
set_output_delay {*}$outside -min $output_min $alloc_out
set_input_delay  {*}$outside -max $input_max  $alloc_in
set_input_delay  {*}$outside -min $input_min  $alloc_in

# Crossbar
set xbar_out [get_ports {xbar_tx_valid xbar_tx_drop xbar_tx_data*}]
set xbar_in  [get_ports {xbar_rx_valid xbar_rx_drop xbar_rx_data*}]
set_output_delay {*}$outside -max $output_max $xbar_out
set_output_delay {*}$outside -min $output_min $xbar_out
set_input_delay  {*}$outside -max $input_max  $xbar_in
set_input_delay  {*}$outside -min $input_min  $xbar_in

# Scan chains
set_input_delay  {*}$outside -max $input_max  [get_ports scan_in*]
set_input_delay  {*}$outside -min $input_min  [get_ports scan_in*]

# scan_out leaves a lockup latch that opens when clk falls, so its budget
# counts from the falling edge and the next segment gets half a cycle.
set_output_delay {*}$outside -clock_fall -max $output_max [get_ports scan_out*]
set_output_delay {*}$outside -clock_fall -min $output_min [get_ports scan_out*]
