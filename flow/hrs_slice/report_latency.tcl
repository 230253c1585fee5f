# ============================================================================
# report_latency.tcl : mean register clock latency of the routed slice
# ============================================================================
# The top delays its own registers' branch to this figure. It is written
# for a range of clock slews at the pin, since the top's tap drives the pin
# and not the SDC's driving cell, whose own delay was once counted here.
source $::env(SCRIPTS_DIR)/load.tcl

# The SDC's driving cells are skipped while it is read
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    incr ::skipped_driving_cells
}
set ::skipped_driving_cells 0
load_design 6_final.odb 6_final.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {!$::skipped_driving_cells} {
    error "report_latency.tcl: the SDC set no driving cell to skip; check that it was read"
}
read_spef $::env(RESULTS_DIR)/6_final.spef
source /opt/signoff/sdc.tcl

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set corner [lindex $::env(CORNERS) 0]

# Latency by pin slew
set clock_port [get_ports clk]
set file [open $::env(LATENCY_FILE) w]
puts $file "# mean register clock latency from the clk pin (ps, midway between early and late)"
puts $file "# against the slew at the pin (ps), written by report_latency.tcl"
foreach slew {5 10 15 20 30 40 60} {
    set_input_transition $slew $clock_port
    set latency [mean_clock_arrival clk $corner]
    if {$latency <= 0.0} {
        error "report_latency.tcl: no register clock arrival at $corner"
    }
    puts $file [format "set slice_register_latency(%s,%d) %.1f" $corner $slew $latency]
    utl::info FLW 917 [format "Slice mean register latency at %s, %d ps slew at the pin: %.1f ps" $corner $slew $latency]
}
close $file
