# ============================================================================
# final_flavor.tcl : low-Vt swap on the final wires, ahead of the report
# ============================================================================
# The routed repair judges its own extraction before detailed routing
# rewires the nets that it changed. On run R36 it read +7.9 ps of setup at
# SS, and the final extraction of the same layout read -2.5 ps on one path
# (u_recovery_seq.ctl_tbl_op[1] to u_slice_7, ten buffers on long M4 and M5
# runs, whose coupling the added M5 straps raise). Here the final wires are
# extracted with the same rules, and route_flavor.tcl swaps the regular-Vt
# cells on each path under the margin for their low-Vt equivalents: no wire moves,
# and the report that follows extracts the same wires again.
source [file join [file dirname [info script]] layer_rc.tcl]

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set final_flavor_spef [file join $::env(RESULTS_DIR) 6_1_flavor.spef]
write_spef $final_flavor_spef
read_spef $final_flavor_spef

source [file join [file dirname [info script]] route_flavor.tcl]
