# ============================================================================
# report_timing.tcl : placed slice timing at each corner
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/3_place_timing.rpt

proc slack_table {title} {
    set lines [list $title]
    foreach corner $::env(CORNERS) {
        lappend lines [format "  %-5s setup wns %8.1f ps   tns %10.1f ps   hold wns %8.1f ps" $corner \
            [worst_slack -corner $corner -max] \
            [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min]]
    }
    join $lines \n
}

set report [open $report_file w]
puts $report [slack_table "All endpoints"]

# Until the chains are stitched, each lockup latch takes scan_in and borrows
# into its scan_out path, which the stitched slice does not have. Those
# outputs are reported apart; this exception lives in this session only.
set_false_path -to [get_ports scan_out*]
puts $report [slack_table "Without scan_out, whose latches still take scan_in"]
close $report

# Worst paths from ports, then between registers and macros
report_checks -corner slow -path_delay max -group_path_count 30 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -corner slow -path_delay max -from [all_registers -clock_pins] \
    -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -corner slow -path_delay max -format end -group_path_count 300 >> $report_file
