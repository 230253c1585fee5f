# ============================================================================
# hrs_slice_boundary.sdc : slice boundary model at the top's pin buffers
# ============================================================================
# In the top every signal pin of the slice but clk meets one buffer of its
# own: an input a BUFx4, scan_out a BUFx6f and any other output a buffer
# (a BUFx12f, bounded here as any size). The pin buffers stand within 12 um
# of their pins and are routed with at most 24 um of wire, the scan hop
# buffers within 4 um with at most 5 um (specification, section 7.3). The
# figures below bound every placement of the top, and flat timing fails a
# pin that leaves them.

# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------
# Input pin of a buffer, least at SS and most at FF (fF): any size from
# BUFx2 to BUFx24 in any Vt, and the hop's BUFx6f, which stays RVT
set pin_buffer_cap_min 0.51
set pin_buffer_cap_max 2.85
set hop_buffer_cap_min 1.12
set hop_buffer_cap_max 1.33

# Wire at the heaviest signal layer of the extraction rules (0.19 fF/um,
# 24 um and 5 um), and at least the 1 um halo at the lightest (0.15 fF/um)
set pin_wire_max 4.56
set hop_wire_max 0.95
set pin_wire_min 0.15

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
set_load -max [expr {$pin_buffer_cap_max + $pin_wire_max}] [all_outputs]
set_load -min [expr {$pin_buffer_cap_min + $pin_wire_min}] [all_outputs]

set scan_outputs [get_ports {scan_out*}]
set_load -max [expr {$hop_buffer_cap_max + $hop_wire_max}] $scan_outputs
set_load -min [expr {$hop_buffer_cap_min + $pin_wire_min}] $scan_outputs

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The driving cell is set in the common constraints; this is its wire.
set boundary_inputs [get_ports {rst_n test_mode scan_en scan_in* mac_rx_valid mac_rx_data* mac_rx_sideband* mac_tx_credit mac_link_fault ctl_* alloc_grant_* xbar_rx_*}]
set_load -max $pin_wire_max $boundary_inputs
set_load -min 0.0           $boundary_inputs
