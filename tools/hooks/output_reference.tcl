# ============================================================================
# output_reference.tcl : output delays timed as sign-off times them
# ============================================================================
# Sourced ahead of the constraints in every laypnr session after the clock
# tree. laypnr takes the clock at an output delay's -reference_pin as a
# capture clock: its early arrival for setup and its late one for hold, with
# reconvergence credit. OpenSTA, which sign-off runs, takes the late arrival
# for setup and the early one for hold. On the slice that put every output
# 22 ps worse at SS and 13 ps worse at FF in the flow than at sign-off, so
# repair spent setup and hold room that sign-off does not ask for. Each such
# delay is therefore set against the clock edge instead, less the latest
# arrival at the reference pin over the loaded corners for -max and less the
# earliest for -min, which are the arrivals that sign-off reads at the slow
# corner's setup and the fast corner's hold. The arrivals are those of the
# moment the constraints are read, so a stage reads them again once its
# wires are estimated or extracted.

if {[info commands ::output_reference::set_delay] eq ""} {
    namespace eval ::output_reference {}
    rename ::set_output_delay ::output_reference::set_delay

    proc ::set_output_delay {args} {
        set at [lsearch -exact $args -reference_pin]
        if {$at < 0} {
            return [::output_reference::set_delay {*}$args]
        }
        set reference [lindex $args $at+1]
        set args [lreplace $args $at $at+1]

        set sides {}
        foreach side {-max -min} {
            set at [lsearch -exact $args $side]
            if {$at >= 0} {
                lappend sides $side
                set args [lreplace $args $at $at]
            }
        }
        if {![llength $sides]} {
            set sides {-max -min}
        }

        # The clocks have the default waveform, so a falling edge is half a
        # period after the rising one.
        set at [lsearch -exact $args -clock]
        set clock [get_clocks [lindex $args $at+1]]
        set edge [expr {"-clock_fall" in $args ? "fall" : "rise"}]
        set edge_time [expr {$edge eq "fall" ? [get_property $clock period] / 2.0 : 0.0}]

        # The value stands after the options, ahead of the ports.
        set value [lindex $args end-1]
        set pin [get_pins $reference]
        foreach side $sides {
            set kind [expr {$side eq "-max" ? "max" : "min"}]
            set arrival [get_property $pin arrival_${kind}_$edge]
            set latency [expr {$arrival - $edge_time}]
            ::output_reference::set_delay $side {*}[lreplace $args end-1 end-1 [expr {$value - $latency}]]
        }
    }
}
