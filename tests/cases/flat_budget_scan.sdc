# ============================================================================
# flat_budget_scan.sdc : slice scan port budgets cut to 40 ps
# ============================================================================
source [file join [file dirname [info script]] ../../constraints/hrs_slice_shift.sdc]

set scan_input_budget  40.0
set scan_output_budget 40.0
