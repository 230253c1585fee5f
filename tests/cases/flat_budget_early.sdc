# ============================================================================
# flat_budget_early.sdc : no slice output change before 200 ps
# ============================================================================
source [file join [file dirname [info script]] ../../constraints/hrs_slice_func.sdc]

set output_min -200.0
