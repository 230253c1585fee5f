# ============================================================================
# write_views.tcl : abstract LEF and timing view of the slice
# ============================================================================
# Run once for each corner with only that corner's libraries loaded, so that
# a fast view never takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl

# A driving cell would be counted into every arc of the view, and the top
# times its own drivers, so the SDC's set_driving_cell is skipped while it
# is read here. set_drive can't stand in, since a driving cell hides it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    incr ::skipped_driving_cells
}
set ::skipped_driving_cells 0
load_design $::env(VIEW_SOURCE).odb $::env(VIEW_SOURCE).sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {!$::skipped_driving_cells} {
    error "write_views.tcl: the SDC set no driving cell to skip; check that it was read"
}
set_clock_latency -source 0 [all_clocks]

# Routed databases have their extracted parasitics beside them.
set spef_file $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $spef_file]} {
    read_spef $spef_file
} else {
    estimate_parasitics -placement
}

set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(VIEW_DIR)
write_timing_model -scene $corner $::env(VIEW_DIR)/hrs_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/hrs_slice.lef
}
