# ============================================================================
# place_repair.tcl : setup repair after placement sizing
# ============================================================================
source [file join [file dirname [info script]] scan_enable_tree.tcl]
source [file join [file dirname [info script]] scan_hop_buffers.tcl]
source [file join [file dirname [info script]] pin_buffers.tcl]

# Hold waits for the clock tree. Detailed placement legalizes what this adds.
repair_timing_helper -setup
