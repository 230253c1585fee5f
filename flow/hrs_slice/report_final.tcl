# ============================================================================
# report_final.tcl : routed slice timing, area and hold buffers
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Each corner takes the extracted parasitics of its own RC corner. The
# output delays take the tree's arrivals as the constraints are read, so
# they are read again on the extracted wires.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
read_sdc $::env(RESULTS_DIR)/6_final.sdc
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/6_final_figures.rpt
set report [open $report_file w]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach corner $::env(CORNERS) {
    puts $report [format "%-5s setup wns %8.1f ps   tns %10.1f ps   hold wns %8.1f ps   tns %10.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

# ----------------------------------------------------------------------------
# Cell area and hold buffers
# ----------------------------------------------------------------------------
# Cell area leaves out macros, taps and fill. Hold buffers are the ones
# that repair named hold*.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
puts $report [format "cell area %.1f um2, hold buffers %d (%.1f um2, %.1f%% of cell area)" \
    $cell_area $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
close $report

report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report_file
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report_file
report_checks -corner slow -path_delay max -digits 1 >> $report_file
report_checks -corner fast -path_delay min -digits 1 >> $report_file
