# ============================================================================
# hrs_top_shift.sdc : top constraints, scan shift mode
# ============================================================================
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period      10000.0
set apb_period      10000.0
set crossing_bound  888.9

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM views are typical only. They are present only when the slices
# are linked flat, so the extra derate is applied when they are loaded.
set typical_only [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late  1.10 -cell_delay $typical_only
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# test_mode is held high, which bypasses the reset synchronizers and the
# slices' reset registers. scan_en is left free, so that its transition
# through the top's tree to every SE pin and clock-gate test enable of both
# levels is timed within the shift cycle. The D paths are then timed at the
# shift period beside the SI paths, which covers a capture at that period.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# clk: MAC, scan and reset ports
# ----------------------------------------------------------------------------
set core_inputs     [get_ports -filter "direction == input" {mac_* scan_in scan_en test_mode rst_n}]
set core_outputs    [get_ports -filter "direction == output" mac_*]
set core_outside    [at_mean_arrival clk]

set_input_delay  {*}$core_outside -max 5000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# Every chain ends in a lockup latch that opens while the clock is low, so
# scan_out changes after the falling edge and the tester strobes it against
# that edge.
set_output_delay {*}$core_outside -clock_fall -max 5000 [get_ports scan_out]
set_output_delay {*}$core_outside -clock_fall -min 0    [get_ports scan_out]

# ----------------------------------------------------------------------------
# apb_pclk: APB ports and scan chain
# ----------------------------------------------------------------------------
set apb_inputs      [get_ports {apb_presetn apb_paddr apb_psel apb_penable apb_pwrite
                                apb_pwdata apb_pstrb apb_pprot scan_apb_in}]
set apb_outputs     [get_ports {apb_prdata apb_pready apb_pslverr apb_irq}]
set apb_outside     [at_mean_arrival apb_pclk]

set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

set_output_delay {*}$apb_outside -clock_fall -max 5000 [get_ports scan_apb_out]
set_output_delay {*}$apb_outside -clock_fall -min 0    [get_ports scan_apb_out]

# ----------------------------------------------------------------------------
# clk and apb_pclk: register crossing
# ----------------------------------------------------------------------------
# The APB handshake stays asynchronous in shift, and its two domains have
# chains of their own. Each direction keeps the function-mode bound of one
# core cycle, and hold is cut because the two clocks have no phase relation.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# scan_en is timed against clk, but it also reaches the SE pins of the APB
# chain. Those paths are bounded by one shift cycle from the clock edge, the
# outside delay included, as the clk paths from scan_en are, in place of
# the one-cycle bound above. Their hold stays cut with the rest of the
# crossing. The netlist before scan insertion has no such pins, and the
# bound would then match no path.
if {[llength [get_pins -quiet -hierarchical */SI]]} {
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_pclk]
}
