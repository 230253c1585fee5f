# ============================================================================
# boundary_tight.sdc : a boundary model that no routed top meets
# ============================================================================
# Outputs may carry at most 0.30 fF, below a BUFx4's input pin alone, so the
# boundary check of flat timing must fail on every output.
set pin_buffer_cap_min 0.10
set pin_wire_max 0.30

set_load -max $pin_wire_max       [all_outputs]
set_load -min $pin_buffer_cap_min [all_outputs]

set boundary_inputs [get_ports {rst_n test_mode scan_en scan_in* mac_rx_valid mac_rx_data* mac_rx_sideband* mac_tx_credit mac_link_fault ctl_* alloc_grant_* xbar_rx_*}]
set_load -max $pin_wire_max $boundary_inputs
set_load -min 0.0           $boundary_inputs
