# ============================================================================
# top_route_repair.tcl : laypnr's repair on extracted wires at the top
# ============================================================================
# As route_repair.tcl, with -all_gains: on run R15 the rounds stopped at
# -0.5 ps of setup because a round fell short of the target, although a
# further round could still gain. The setup margin covers flat timing,
# which read 2.6 ps worse than the slice views on run R29.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) -all_gains \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

foreach corner $::env(CORNERS) {
    utl::info FLW 909 [format "After routed repair, %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

source $::env(POST_ROUTED_REPAIR_TCL)
