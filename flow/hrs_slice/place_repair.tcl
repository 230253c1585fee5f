# ============================================================================
# place_repair.tcl : setup repair after placement sizing
# ============================================================================
# Hold waits for the clock tree. Detailed placement legalizes what this adds.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
