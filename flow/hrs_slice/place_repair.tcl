# ============================================================================
# place_repair.tcl : setup repair after placement sizing
# ============================================================================
source [file join [file dirname [info script]] scan_enable_tree.tcl]
source [file join [file dirname [info script]] output_drivers.tcl]
estimate_parasitics -placement

# Hold waits for the clock tree. Detailed placement legalizes what this adds.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose
