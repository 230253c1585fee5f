# ============================================================================
# flat_budget_reset.sdc : slice reset budget cut to 40 ps
# ============================================================================
source [file join [file dirname [info script]] ../../constraints/hrs_slice_func.sdc]

set reset_budget 40.0
