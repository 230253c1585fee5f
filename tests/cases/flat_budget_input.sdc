# ============================================================================
# flat_budget_input.sdc : slice input budget cut to 40 ps
# ============================================================================
source [file join [file dirname [info script]] ../../constraints/hrs_slice_func.sdc]

set input_budget 40.0
