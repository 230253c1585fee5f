# ============================================================================
# sdc_unconstrained.sdc : func constraints with one output left free
# ============================================================================
source [file join [file dirname [info script]] ../../constraints/hrs_slice_func.sdc]

unset_output_delay -clock clk [get_ports mac_core_ready]
