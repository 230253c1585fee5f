# ============================================================================
# pins.tcl : slice pins on M5 along the spine edge
# ============================================================================

set block      [ord::get_db_block]
set pin_layer  [[ord::get_db_tech] findLayer M5]
set pin_height 0.192
set edge_gap   1.0

# Ports of one group in bit order, low bit nearest x = 0
proc group_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_name $port }]]
        if {![llength $found]} {
            error "pins.tcl: no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

# ----------------------------------------------------------------------------
# Order along the edge
# ----------------------------------------------------------------------------
# MAC end first, then control, status and scan, the clock at the centre, and
# the crossbar end last.
set west_pins [group_ports {
    mac_rx_valid mac_rx_data* mac_rx_sideband* mac_rx_credit
    mac_tx_valid mac_tx_data* mac_tx_sideband* mac_tx_credit
    mac_link_fault mac_core_ready
    rst_n ctl_* sts_*
    test_mode scan_en scan_in* scan_out*
}]
set east_pins [group_ports {
    alloc_*
    xbar_rx_valid xbar_rx_drop xbar_rx_data*
    xbar_tx_valid xbar_tx_drop xbar_tx_data*
}]

set placed [concat $west_pins clk $east_pins]
set unplaced {}
foreach port [get_ports *] {
    if {[get_name $port] ni $placed} {
        lappend unplaced [get_name $port]
    }
}
if {[llength $unplaced]} {
    error "pins.tcl: ports without a place on the edge: $unplaced"
}

# ----------------------------------------------------------------------------
# Track spacing
# ----------------------------------------------------------------------------
set grid   [$block findTrackGrid $pin_layer]
set tracks [lmap x [$grid getGridX] { ord::dbu_to_microns $x }]
set die    [$block getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set centre [expr {($die_lx + $die_ux) / 2.0}]

set usable {}
foreach x $tracks {
    if {$x >= $die_lx + $edge_gap && $x <= $die_ux - $edge_gap} {
        lappend usable $x
    }
}
set centre_index 0
foreach x $usable {
    if {$x >= $centre} break
    incr centre_index
}

# The widest whole-track step at which each half still holds its group.
set west_room [expr {$centre_index - 1}]
set east_room [expr {[llength $usable] - $centre_index - 2}]
set step [expr {min($west_room / [llength $west_pins], $east_room / [llength $east_pins])}]
if {$step < 1} {
    error "pins.tcl: [llength $placed] pins do not fit on [llength $usable] M5 tracks"
}
utl::info FLW 900 "Slice pins: [llength $placed] on M5, every $step tracks"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set pin_y    [expr {[ord::dbu_to_microns [$die yMin]] + $pin_height / 2.0}]
set pin_size [list 0.024 $pin_height]

set index 0
foreach name $west_pins {
    place_pin -pin_name $name -layer M5 -location [list [lindex $usable $index] $pin_y] -pin_size $pin_size
    incr index $step
}

place_pin -pin_name clk -layer M5 -location [list [lindex $usable $centre_index] $pin_y] -pin_size $pin_size

# The crossbar group ends at the east corner, nearest the spine centre.
set index [expr {[llength $usable] - 1 - ([llength $east_pins] - 1) * $step}]
foreach name $east_pins {
    place_pin -pin_name $name -layer M5 -location [list [lindex $usable $index] $pin_y] -pin_size $pin_size
    incr index $step
}
