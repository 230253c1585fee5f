# ============================================================================
# grt_reroute.tcl : full global route after the repairs
# ============================================================================
# The repairs at this stage add about 25,000 buffers, and the incremental
# reroutes that follow them stop after a few passes. Their overflow in the
# spine's centre went on into detailed routing, whose detours cost up to
# 200 ps of setup, so the whole design is routed again from the repaired
# netlist before the guides are saved.
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing

# The new routes move the crossbar's long nets, and their estimates with
# them (one path went from -20 ps to -151 ps), so timing is repaired once
# more on these routes.
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
