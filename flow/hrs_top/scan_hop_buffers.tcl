# ============================================================================
# scan_hop_buffers.tcl : a buffer at each slice scan_out pin
# ============================================================================
# A slice's scan_out leaves its lock-up latch, and the hop to the next
# slice is about 185 um of top wire. Driving that wire from the latch took
# the pin 166.7 ps after the clock in flat timing at SS (run R15), against
# the slice's 150 ps output budget, which the slice meets at its own 5 fF
# load. A buffer beside each pin takes the wire off the latch. It is a
# BUFx6f kept from sizing, whose input pin gives scan_out the narrow load
# range of the slice's boundary model (specification, section 7.3).
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]

# Fixed cells within 4 um of a slice's spine edge, where a hop buffer may
# not go
set edges {}
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] eq "hrs_slice"} {
        lappend edges [[$slice getBBox] yMin] [[$slice getBBox] yMax]
    }
}
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach edge $edges {
        if {[$box yMax] >= $edge - 4 * $dbu && [$box yMin] <= $edge + 4 * $dbu} {
            lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            break
        }
    }
}

proc hop_site {row x} {
    set origin [lindex [$row getOrigin] 0]
    set site   [[$row getSite] getWidth]
    return [expr {$origin + (($x - $origin) / $site) * $site}]
}

proc hop_free {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box a b c d
        if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} {
            return 0
        }
    }
    return 1
}

set added 0
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "hrs_slice"} {
        continue
    }
    set slice_box [$slice getBBox]
    set slice_mid [expr {([$slice_box yMin] + [$slice_box yMax]) / 2}]
    foreach iterm [$slice getITerms] {
        if {![string match scan_out* [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "scan_hop_buffers.tcl: [$slice getName]/[[$iterm getMTerm] getName] drives no net"
        }

        # The buffer takes every load of the net, and the pin drives it alone.
        set name  [string map {. _} [$slice getName]]_[regsub -all {[\[\]]} [[$iterm getMTerm] getName] _]hop
        set inst  [odb::dbInst_create $block $master $name]
        set wire  [odb::dbNet_create $block ${name}_in]
        $iterm disconnect
        $iterm connect $wire
        [$inst findITerm A] connect $wire
        [$inst findITerm Y] connect $net

        # On a legal site of the nearest free row on the spine side of the
        # pin, fixed before the pin buffers and repair crowd the edge, so
        # that scan_out keeps the short wire of its load model.
        set pin_box [$iterm getBBox]
        set centre  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set below   [expr {[$pin_box yMin] < $slice_mid}]
        set edge    [expr {$below ? [$slice_box yMin] : [$slice_box yMax]}]
        set rows {}
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            set gap [expr {$below ? $edge - [$row_box yMax] : [$row_box yMin] - $edge}]
            if {$gap >= 0 && $gap <= 3 * $dbu && [$row_box xMin] <= $centre && $centre <= [$row_box xMax]} {
                lappend rows [list $gap $row]
            }
        }
        set placed 0
        foreach entry [lsort -integer -index 0 $rows] {
            set row [lindex $entry 1]
            set row_box [$row getBBox]
            foreach shift {0 -1 1} {
                set x0 [hop_site $row [expr {$centre - $width / 2 + $shift * $width}]]
                set x1 [expr {$x0 + $width}]
                if {[hop_free $x0 [$row_box yMin] $x1 [$row_box yMax] $fixed_boxes]} {
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x0 [$row_box yMin]
                    $inst setPlacementStatus FIRM
                    lappend fixed_boxes [list $x0 [$row_box yMin] $x1 [$row_box yMax]]
                    set placed 1
                    break
                }
            }
            if {$placed} break
        }
        if {!$placed} {
            error "scan_hop_buffers.tcl: no free site within 3 um of [$slice getName]/[[$iterm getMTerm] getName]"
        }
        set_dont_touch [get_nets ${name}_in]
        set_dont_touch [get_cells $name]
        incr added
    }
}
if {$added != 8 * 64} {
    error "scan_hop_buffers.tcl: expected 512 scan_out pins, found $added"
}
global_connect
utl::info FLW 921 "Scan hops: $added buffers at the slices' scan_out pins"
