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
