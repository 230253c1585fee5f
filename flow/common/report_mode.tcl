# ============================================================================
# report_mode.tcl : placed timing of one mode at both corners
# ============================================================================
# Env: MODE_ODB, MODE_SDC and MODE_REPORT. The sign-off SDC of the mode is
# read, so scan and test inputs are held as that mode holds them.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MODE_ODB)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(MODE_REPORT) w]
puts $report "mode [file rootname [file tail $::env(MODE_SDC)]]"
foreach corner $::env(CORNERS) {
    puts $report [format "%-5s setup wns %9.1f ps  tns %11.1f ps  hold wns %9.1f ps  tns %11.1f ps" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $report

report_checks -corner slow -path_delay max -group_path_count 10 -format end >> $::env(MODE_REPORT)
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(MODE_REPORT)
report_checks -corner fast -path_delay min -group_path_count 10 -format end >> $::env(MODE_REPORT)

# Until the chains are stitched, every lock-up latch passes its own scan
# input, so paths through scan pins are placeholders. They are set apart in
# this session only, and reported first above.
if {[info exists ::env(MODE_UNSTITCHED)] && $::env(MODE_UNSTITCHED)} {
    set scan_pins [get_pins -quiet -hierarchical -filter "name =~ scan_in* || name =~ scan_out*"]
    set_false_path -through [concat [get_ports scan_in*] [get_ports scan_out*] $scan_pins]
    set report [open $::env(MODE_REPORT) a]
    puts $report "\nWithout paths through unstitched scan pins"
    foreach corner $::env(CORNERS) {
        puts $report [format "%-5s setup wns %9.1f ps  tns %11.1f ps  hold wns %9.1f ps  tns %11.1f ps" $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    close $report
    report_checks -corner slow -path_delay max -group_path_count 10 -format end >> $::env(MODE_REPORT)
    report_checks -corner slow -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $::env(MODE_REPORT)
}
