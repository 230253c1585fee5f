# ============================================================================
# top_route_repair.tcl : laypnr's repair on extracted wires at the top
# ============================================================================
# As route_repair.tcl, with -all_gains: on run R15 the rounds stopped at
# -0.5 ps of setup because a round fell short of the target, although a
# further round could still gain. The setup margin covers flat timing,
# which read 2.6 ps worse than the slice views on run R29.

# Slice pin buffers keep their size here: this repair made 18 output pin
# buffers of R63 delay cells (HB1xp67) for hold, which the slice's boundary
# model does not allow. Hold is then mended after the buffer.
set pin_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_slice_*_pin} [$inst getName]] && ![$inst isDoNotTouch]} {
        lappend pin_buffers [$inst getName]
    }
}
if {![llength $pin_buffers]} {
    error "top_route_repair.tcl: no slice pin buffer found"
}
set_dont_touch [get_cells $pin_buffers]

repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) -all_gains \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

unset_dont_touch [get_cells $pin_buffers]
utl::info FLW 921 "Slice pin buffers kept at their size in the routed repair: [llength $pin_buffers]"

foreach corner $::env(CORNERS) {
    utl::info FLW 909 [format "After routed repair, %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

source $::env(POST_ROUTED_REPAIR_TCL)
