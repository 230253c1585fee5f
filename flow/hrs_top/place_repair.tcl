# ============================================================================
# place_repair.tcl : setup repair after placement sizing
# ============================================================================
# Hold waits for the clock tree. Detailed placement legalizes what this adds.
repair_timing_helper -setup
