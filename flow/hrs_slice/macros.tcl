# ============================================================================
# macros.tcl : SRAM placement, keep-outs and channel blockages
# ============================================================================
# The spine edge is south. Macros stand against the north edge so that the
# band along the pins stays free for the port logic.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# Instances of one master in name order (bank 0 first)
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# The lower left corner snaps down to the sites and to the first row at which
# the macro's M4 pins sit on M4 tracks, so that rows cut cleanly and every
# pin has a straight track in.
proc put_macro {inst x y orientation} {
    set block [ord::get_db_block]
    set row   [lindex [$block getRows] 0]
    set core  [$block getCoreArea]
    set site_width [$row getSpacing]
    set row_height [[$row getSite] getHeight]
    set tracks     [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
    set track_y    [lindex $tracks 0]
    set track_step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} break
    }
    set pin_box [[lindex [$mterm getMPins] 0] getBBox]
    set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    while {($y + $pin_y - $track_y) % $track_step != 0} {
        set y [expr {$y - $row_height}]
    }
    place_macro -macro_name [$inst getName] -exact -orientation $orientation \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $inst setPlacementStatus FIRM
}

proc macro_box {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

set banks [macros_of fakeram7_64x256]
set route [macros_of fakeram_256x64]
set descs [macros_of fakeregfile_128x64]
if {[llength $banks] != 4 || [llength $route] != 1 || [llength $descs] != 2} {
    error "macros.tcl: expected 4 banks, 1 routing table and 2 descriptor memories"
}

# Every macro has its pins on its west edge in R0, so MY turns them east.
lassign [macro_size [lindex $banks 0]] bank_w bank_h
lassign [macro_size $route]            route_w route_h
lassign [macro_size [lindex $descs 0]] desc_w desc_h

# ----------------------------------------------------------------------------
# Data banks
# ----------------------------------------------------------------------------
# Banks 0 and 1 are stacked at the MAC end and banks 2 and 3 at the crossbar
# end, each pair with its pins toward the centre.
put_macro [lindex $banks 1] $core_lx [expr {$core_uy - $bank_h}] MY
put_macro [lindex $banks 3] [expr {$core_ux - $bank_w}] [expr {$core_uy - $bank_h}] R0
set lower_y [expr {[lindex [macro_box [lindex $banks 1]] 1] - $bank_h}]
put_macro [lindex $banks 0] $core_lx $lower_y MY
put_macro [lindex $banks 2] [expr {$core_ux - $bank_w}] $lower_y R0

# ----------------------------------------------------------------------------
# Descriptor memories and routing table
# ----------------------------------------------------------------------------
# The descriptor memories face each other across the dequeue logic at the
# centre. The routing table stands back to back with descriptor memory 0,
# its pins toward the ingress logic beside banks 0 and 1.
set dequeue_gap 16.0
set centre  [expr {($core_lx + $core_ux) / 2.0}]
set desc0_x [expr {$centre - $dequeue_gap / 2.0 - $desc_w}]
set desc1_x [expr {$centre + $dequeue_gap / 2.0}]
put_macro [lindex $descs 0] $desc0_x [expr {$core_uy - $desc_h}] MY
put_macro [lindex $descs 1] $desc1_x [expr {$core_uy - $desc_h}] R0
put_macro $route [expr {$desc0_x - $route_w}] [expr {$core_uy - $route_h}] R0

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------
# A gap narrower than a plain channel, between two macros or between a macro
# and the core edge, would trap cells away from their logic: block it.
set plain_channel 12.0

proc block_gap {lx ly ux uy plain_channel} {
    set width  [expr {$ux - $lx}]
    set height [expr {$uy - $ly}]
    if {min($width, $height) < 0.1 || min($width, $height) >= $plain_channel} {
        return
    }
    odb::dbBlockage_create [ord::get_db_block] \
        [ord::microns_to_dbu $lx] [ord::microns_to_dbu $ly] \
        [ord::microns_to_dbu $ux] [ord::microns_to_dbu $uy]
    utl::info FLW 902 [format "Channel blockage %.2f x %.2f um at (%.2f, %.2f)" $width $height $lx $ly]
}

set macros [concat $banks $route $descs]
foreach inst $macros {
    lassign [macro_box $inst] lx ly ux uy
    block_gap $core_lx $ly $lx $uy $plain_channel
    block_gap $ux $ly $core_ux $uy $plain_channel
    block_gap $lx $uy $ux $core_uy $plain_channel
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [macro_box $other] olx oly oux ouy
        if {$olx >= $ux && min($uy, $ouy) > max($ly, $oly)} {
            block_gap $ux [expr {max($ly, $oly)}] $olx [expr {min($uy, $ouy)}] $plain_channel
        }
        if {$oly >= $uy && min($ux, $oux) > max($lx, $olx)} {
            block_gap [expr {max($lx, $olx)}] $uy [expr {min($ux, $oux)}] $oly $plain_channel
        }
    }
}
