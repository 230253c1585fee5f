# ============================================================================
# hrs_top_flow.sdc : top constraints for synthesis and layout
# ============================================================================
# Units are ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period      888.9
set apb_period      10000.0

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
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 5  [all_outputs]
set_load 10 [get_ports -filter "direction == output" apb_*]

# ----------------------------------------------------------------------------
# clk: MAC ports
# ----------------------------------------------------------------------------
set mac_inputs      [get_ports -filter "direction == input"  mac_*]
set mac_outputs     [get_ports -filter "direction == output" mac_*]
set core_outside    [at_mean_arrival clk]

set_input_delay  {*}$core_outside -max 356 $mac_inputs
set_input_delay  {*}$core_outside -min 0   $mac_inputs
set_output_delay {*}$core_outside -max 356 $mac_outputs
set_output_delay {*}$core_outside -min 0   $mac_outputs

# ----------------------------------------------------------------------------
# clk: scan ports
# ----------------------------------------------------------------------------
# test_mode is held low as in function mode. scan_en is left free, so that
# layout repairs hold on the shift paths and builds the enable tree.
set_case_analysis 0 [get_ports test_mode]

set scan_inputs     [get_ports {scan_in scan_en test_mode}]
set scan_outputs    [get_ports {scan_out}]

set_input_delay  {*}$core_outside -max 356 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -clock_fall -max 356 $scan_outputs
set_output_delay {*}$core_outside -clock_fall -min 0   $scan_outputs

# scan_en changes only between shift and capture, which run on the 10 ns
# shift clock, and is held low in function mode, where the testbench
# asserts that it is low whenever test_mode is low. Its setup is taken over
# six function cycles, which leave its tree in both levels 4,952 ps after
# the input delay and the uncertainty, against the 4,975 ps that sign-off's
# shift mode gives it. Hold stays at the launch edge.
set_multicycle_path -setup 6 -from [get_ports scan_en]
set_multicycle_path -hold  5 -from [get_ports scan_en]

# The shift paths into SI pins and the slices' scan inputs also run only on
# the shift clock. They take no function-mode setup here, since sign-off's
# function mode sets them false and its shift mode times them, and they
# keep their hold checks.
set shift_inputs [get_pins -quiet -hierarchical */SI]
if {[llength $shift_inputs]} {
    set_false_path -setup -to $shift_inputs
}
set_false_path -setup -through [get_pins u_slice_*/scan_in*]

# ----------------------------------------------------------------------------
# clk: core reset
# ----------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through a two-flop
# synchronizer. The bound keeps the release within one core cycle of every
# synchronizer. Function mode cuts its hold check, but shift mode times
# rst_n as an input of the shift clock with no least delay, and the
# synchronizer's clear pins then missed removal by 20.5 ps at SS in flat
# timing (run R20). Layout therefore keeps the shift mode's hold check.
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# The slice views hide the release's path into the slices' synchronizers:
# their rst_n setup arcs count the slice's clock insertion, which the bound
# above ignores, so repair left R65's path to u_slice_0 at -65.4 ps in flat
# timing. Each slice's rst_n pin buffer must therefore be reached with the
# slice's 140 ps input budget and 60 ps for the buffer to spare. The tree
# step reads this file again, after the pin buffers are placed.
set reset_pin_buffers [get_pins -quiet u_slice_*_rst_n_pin/A]
if {[llength $reset_pin_buffers]} {
    set_max_delay [expr {$clk_period - 140 - 60}] -ignore_clock_latency \
        -from [get_ports rst_n] -to $reset_pin_buffers
}

# ----------------------------------------------------------------------------
# apb_pclk: APB ports
# ----------------------------------------------------------------------------
set apb_inputs      [get_ports {apb_presetn apb_paddr apb_psel apb_penable apb_pwrite
                                apb_pwdata apb_pstrb apb_pprot}]
set apb_outputs     [get_ports {apb_prdata apb_pready apb_pslverr apb_irq}]
set apb_outside     [at_mean_arrival apb_pclk]

set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# apb_pclk: scan ports
# ----------------------------------------------------------------------------
set_input_delay  {*}$apb_outside -max 5000 [get_ports scan_apb_in]
set_input_delay  {*}$apb_outside -min 0    [get_ports scan_apb_in]
set_output_delay {*}$apb_outside -clock_fall -max 5000 [get_ports scan_apb_out]
set_output_delay {*}$apb_outside -clock_fall -min 0    [get_ports scan_apb_out]

# ----------------------------------------------------------------------------
# clk and apb_pclk: register crossing
# ----------------------------------------------------------------------------
# APB requests reach the core through a request and acknowledge handshake
# with two-flop synchronizers, and the address, data and response are held
# until the other side has seen the synchronized level. Each direction is
# bounded by one core cycle, so held data settles before the synchronized
# request or acknowledge can select it. Hold is cut because the two clocks
# have no phase relation.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# scan_en also reaches the SE pins of the APB chain. Those paths take the
# six cycles of the other scan_en paths in place of the one-cycle bound
# above, and their hold stays cut with the rest of the crossing.
set_max_delay [expr {6 * $clk_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_pclk]
