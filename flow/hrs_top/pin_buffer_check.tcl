# ============================================================================
# pin_buffer_check.tcl : distance from each slice pin to its buffer
# ============================================================================
# The slice's boundary model allows a pin buffer at most PIN_BUFFER_REACH um
# from its pin, and a scan hop buffer HOP_BUFFER_REACH um, measured from the
# pin's centre to the buffer's centre (specification, section 7.3).
# Legalization may push a buffer away in a crowded stretch of the edge, so
# each placement is measured here.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set measured 0
set farthest 0.0
set far_name ""
set beyond {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_slice_*_pin $name] && ![string match u_slice_*_hop $name]} {
        continue
    }
    set reach [expr {[string match *_hop $name] ? $::env(HOP_BUFFER_REACH) : $::env(PIN_BUFFER_REACH)}]
    set slice_pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "hrs_slice"} {
                lappend slice_pins $other
            }
        }
    }
    if {[llength $slice_pins] != 1} {
        error "pin_buffer_check.tcl: $name reaches [llength $slice_pins] slice pins, not one"
    }
    set slice_pin [lindex $slice_pins 0]
    set pin_box  [$slice_pin getBBox]
    set inst_box [$inst getBBox]
    set dx [expr {abs(([$pin_box xMin] + [$pin_box xMax]) - ([$inst_box xMin] + [$inst_box xMax])) / 2.0 / $dbu}]
    set dy [expr {abs(([$pin_box yMin] + [$pin_box yMax]) - ([$inst_box yMin] + [$inst_box yMax])) / 2.0 / $dbu}]
    set distance [expr {$dx + $dy}]
    if {$distance > $farthest} {
        set farthest $distance
        set far_name $name
    }
    if {$distance > $reach} {
        lappend beyond [format "%s %.2f um against %.1f" $name $distance $reach]
    }
    incr measured
}

if {$measured != 8 * $::env(PIN_BUFFERS_PER_SLICE)} {
    error "pin_buffer_check.tcl: found $measured pin and hop buffers, expected [expr {8 * $::env(PIN_BUFFERS_PER_SLICE)}]"
}
utl::info FLW 924 [format "Pin buffers: %d measured, farthest %.2f um (%s)" $measured $farthest $far_name]
if {[llength $beyond]} {
    error "pin_buffer_check.tcl: [llength $beyond] buffers beyond their reach, such as [lrange $beyond 0 3]"
}
