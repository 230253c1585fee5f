# ============================================================================
# sdc_unmatched.sdc : func constraints with an exception on no port
# ============================================================================
source [file join [file dirname [info script]] ../../constraints/hrs_slice_func.sdc]

set_false_path -from [get_ports mac_rx_valid_delayed]
