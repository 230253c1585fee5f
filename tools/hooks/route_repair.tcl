# ============================================================================
# route_repair.tcl : laypnr's repair on extracted wires, then fixes
# ============================================================================
# The estimates before routing read port hold and short scan hops a few ps
# apart from extraction, in both directions, so the last repair works on
# extracted parasitics and routes what it changes. The output delays take
# the tree's arrivals as the constraints are read (output_reference.tcl), so
# they are read again on the extracted wires first.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
read_sdc $::env(TREE_SDC_FILE)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

foreach corner $::env(CORNERS) {
    utl::info FLW 909 [format "After routed repair, %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# Layout fixes that follow the repair
if {[info exists ::env(POST_ROUTED_REPAIR_TCL)]} {
    source $::env(POST_ROUTED_REPAIR_TCL)
}
