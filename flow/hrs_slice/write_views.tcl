# ============================================================================
# write_views.tcl : abstract LEF and timing view of the slice
# ============================================================================
# Run once for each corner with only that corner's libraries loaded, so that
# a fast view never takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_SOURCE).odb $::env(VIEW_SOURCE).sdc
estimate_parasitics -placement

# A driving cell would be counted into every arc of the view, and the top
# times its own drivers, so the inputs are driven ideally here.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(VIEW_DIR)
write_timing_model -scene $corner $::env(VIEW_DIR)/hrs_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/hrs_slice.lef
}
