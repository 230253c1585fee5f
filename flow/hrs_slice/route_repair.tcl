# ============================================================================
# route_repair.tcl : setup and hold repair on extracted wires
# ============================================================================
# The estimates before routing read port hold and short scan hops a few ps
# apart from extraction, in both directions, so the last repair works on
# extracted parasitics and routes what it changes.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

foreach corner $::env(CORNERS) {
    utl::info FLW 909 [format "After routed repair, %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
