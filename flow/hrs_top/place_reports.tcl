# ============================================================================
# place_reports.tcl : placed database as DEF, placed timing
# ============================================================================

write_def $::env(RESULTS_DIR)/3_place.def

# Setup is read at the slow corner and hold at the fast one.
set report_file $::env(REPORTS_DIR)/3_place_timing.rpt

report_wns                                                        > $report_file
report_tns                                                       >> $report_file
report_wns -min                                                  >> $report_file
report_tns -min                                                  >> $report_file
report_checks -scenes slow -path_delay max -group_path_count 20 -format end >> $report_file
report_checks -scenes slow -path_delay max -group_path_count 3 \
    -fields {slew capacitance fanout} -digits 1                  >> $report_file
report_checks -scenes fast -path_delay min -group_path_count 10 -format end >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
source [file join [file dirname [info script]] pin_buffer_check.tcl]
