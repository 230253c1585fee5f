# ============================================================================
# floorplan.tcl : slice placement and top pins
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# Columns 0 to 3 from the west, rows north and south of the spine. The south
# row is mirrored about x so that both rows face the spine, and the east
# columns about y so that every slice has its MAC end toward its own MAC and
# its crossbar end toward the center.
set slice_places {
    u_slice_0   0  north  R0
    u_slice_1   0  south  MX
    u_slice_2   1  north  R0
    u_slice_3   1  south  MX
    u_slice_4   2  north  MY
    u_slice_5   2  south  R180
    u_slice_6   3  north  MY
    u_slice_7   3  south  R180
}

set edge          5.0
set channel       10.0
set slice_width   $::env(SLICE_WIDTH)
set slice_height  $::env(SLICE_HEIGHT)
set spine_bottom  [expr {$edge + $slice_height}]
set spine_top     [expr {$spine_bottom + $::env(SPINE_HEIGHT)}]

set slices [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hrs_slice"} continue
    $inst getName
}]]
if {[llength $slices] != 8} {
    error "expected eight hrs_slice instances, found [llength $slices]: $slices"
}

foreach {name column row orientation} $slice_places {
    if {$name ni $slices} {
        error "slice $name is not in the netlist"
    }
    set x [expr {$edge + $column * ($slice_width + $channel)}]
    set y [expr {$row eq "north" ? $spine_top : $edge}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pin tracks
# ----------------------------------------------------------------------------
set die             [$block getDieArea]
set die_width       [expr {[$die xMax] / 1000.0}]
set die_height      [expr {[$die yMax] / 1000.0}]

# Centers of the M4 and M6 tracks between two heights, merged in order of
# height, so that pins at consecutive positions alternate between the two
# layers and each layer keeps one-track spacing.
proc edge_tracks {low high} {
    set block [ord::get_db_block]
    set tech  [[$block getDb] getTech]
    set tracks {}
    foreach layer {M4 M6} {
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        foreach y [$grid getGridY] {
            set y [expr {$y / 1000.0}]
            if {$y >= $low && $y <= $high} {
                lappend tracks [list $y $layer]
            }
        }
    }
    return [lsort -real -index 0 $tracks]
}

# Places the ports in order on an edge (x), starting at height start and
# running up (direction 1) or down (-1). Returns the height of the last pin.
proc place_run {ports x start direction} {
    set low  [expr {$direction > 0 ? $start : $start - 40.0}]
    set high [expr {$direction > 0 ? $start + 40.0 : $start}]
    set tracks [edge_tracks $low $high]
    if {$direction < 0} {
        set tracks [lreverse $tracks]
    }
    set needed [llength $ports]
    if {$needed > [llength $tracks]} {
        error "$needed pins do not fit in 40 um of edge at $start"
    }
    foreach port $ports track [lrange $tracks 0 [expr {$needed - 1}]] {
        lassign $track y layer
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    }
    return [lindex $tracks [expr {$needed - 1}] 0]
}

# ----------------------------------------------------------------------------
# MAC ports
# ----------------------------------------------------------------------------
# Port p of a packed MAC bus belongs to u_slice_p. Its bits are ordered by
# the distance of their slice pin from the slice's MAC end, which keeps the
# byte-lane order that the slice has on its spine edge.
set mac_ports [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match mac_* $name]} continue
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
        error "MAC port $name is not a bit of a packed bus"
    }
    dict lappend mac_ports $base $index
}

set mac_bits [dict create]
dict for {base indices} $mac_ports {
    set width [expr {[llength $indices] / 8}]
    foreach index $indices {
        set port  [expr {$index / $width}]
        set slice [$block findInst u_slice_$port]
        set pin   [expr {$width == 1 ? $base : "$base\[[expr {$index % $width}]\]"}]
        set box   [[$slice findITerm $pin] getBBox]
        set x     [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set slice_box [$slice getBBox]
        if {$port < 4} {
            set distance [expr {$x - [$slice_box xMin] / 1000.0}]
        } else {
            set distance [expr {[$slice_box xMax] / 1000.0 - $x}]
        }
        dict lappend mac_bits $port [list $distance "$base\[$index\]"]
    }
}

proc mac_order {bits port} {
    lmap entry [lsort -real -index 0 [dict get $bits $port]] { lindex $entry 1 }
}

# The port whose slice is nearest the edge takes the outer band, so that its
# bus turns into the slice before the other port's bus passes underneath.
set band_gap 2.0

set next [place_run [mac_order $mac_bits 0] 0.0 [expr {$spine_top - 1.0}] -1]
place_run [mac_order $mac_bits 2] 0.0 [expr {$next - $band_gap}] -1
set next [place_run [mac_order $mac_bits 1] 0.0 [expr {$spine_bottom + 1.0}] 1]
place_run [mac_order $mac_bits 3] 0.0 [expr {$next + $band_gap}] 1

set next [place_run [mac_order $mac_bits 6] $die_width [expr {$spine_top - 1.0}] -1]
place_run [mac_order $mac_bits 4] $die_width [expr {$next - $band_gap}] -1
set next [place_run [mac_order $mac_bits 7] $die_width [expr {$spine_bottom + 1.0}] 1]
place_run [mac_order $mac_bits 5] $die_width [expr {$next + $band_gap}] 1

# ----------------------------------------------------------------------------
# APB, reset and scan ports
# ----------------------------------------------------------------------------
# West end, centered on the spine between the MAC bands.
proc port_bits {pattern} {
    set names [lmap bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set name
    }]
    lsort -dictionary $names
}

set west_ports {}
foreach pattern {
    apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*
    apb_pstrb* apb_pprot* apb_prdata* apb_pready apb_pslverr apb_irq
    rst_n test_mode scan_en scan_in* scan_out* scan_apb_in scan_apb_out
} {
    lappend west_ports {*}[port_bits $pattern]
}

set west_height [expr {[llength $west_ports] / 36.0}]
place_run $west_ports 0.0 [expr {($spine_bottom + $spine_top - $west_height) / 2}] 1

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# North edge, above the channel between columns 1 and 2, where the trunk
# runs down to the root in the spine.
place_pin -pin_name clk -layer M7 -location [list [expr {$die_width / 2.0}] $die_height] -force_to_die_boundary

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "ports left without a place: [lrange $unplaced 0 9]"
}
