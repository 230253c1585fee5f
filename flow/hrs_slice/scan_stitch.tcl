# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set chain_count 64

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# The pins are fixed by the footprint, so the stock step skips this
# placement. A quick wirelength-driven one gives the flop locations, and the
# next step places everything again with the chains in place.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    global_placement -density $::env(PLACE_DENSITY)
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc bterm_centre {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# Chain k starts at scan_in[k] and ends in the lock-up latch that drives
# scan_out[k]. Until now that latch takes scan_in[k] itself.
set pin_x 0.0
set pin_y 0.0
set chain_ends {}
for {set k 0} {$k < $chain_count} {incr k} {
    set in_term  [$block findBTerm "scan_in\[$k\]"]
    set out_term [$block findBTerm "scan_out\[$k\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        error "scan_stitch.tcl: no port scan_in\[$k\] or scan_out\[$k\]"
    }
    set latch ""
    foreach iterm [[$out_term getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set latch [$iterm getInst]
        }
    }
    if {$latch eq "" || ![string match DLL* [[$latch getMaster] getName]]} {
        error "scan_stitch.tcl: scan_out\[$k\] is not driven by a lock-up latch"
    }
    dict set chain_ends $k [list [$in_term getNet] $latch]
    foreach term [list $in_term $out_term] {
        lassign [bterm_centre $term] x y
        set pin_x [expr {$pin_x + $x}]
        set pin_y [expr {$pin_y + $y}]
    }
}
set pin_x [expr {$pin_x / (2 * $chain_count)}]
set pin_y [expr {$pin_y / (2 * $chain_count)}]

# ----------------------------------------------------------------------------
# Flops by angle around the scan pins
# ----------------------------------------------------------------------------
# The scan pins sit together on the spine edge, so the chains fan out from
# them as wedges, chain 0 the westmost. Each wedge goes out along its west
# half and comes back along its east half, so that both ends lie near the
# pins.
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [inst_centre $inst] x y
    set angle  [expr {atan2($y - $pin_y, $x - $pin_x)}]
    set radius [expr {hypot($x - $pin_x, $y - $pin_y)}]
    lappend flops [list $inst $angle $radius]
}
set flops [lsort -real -decreasing -index 1 $flops]
set flop_count [llength $flops]

# Every SDFH shifts its inverted input (QN to SI), so a chain of odd length
# inverts its data. Even lengths keep each chain true from scan_in to
# scan_out; only an odd flop count leaves one chain inverting.
set base_length [expr {2 * ($flop_count / (2 * $chain_count))}]
set extra       [expr {$flop_count - $base_length * $chain_count}]
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    set length $base_length
    if {$extra >= 2} {
        incr length 2
        incr extra -2
    } elseif {$k == $chain_count - 1} {
        incr length $extra
    }
    lappend lengths $length
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# QN of a flop whose output nothing reads gets a net of its own.
proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_shift_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain, then its flops from scan_in to the lock-up latch; each flop inverts (QN to SI)"

set start 0
set longest_hop 0.0
for {set k 0} {$k < $chain_count} {incr k} {
    set length [lindex $lengths $k]
    set wedge  [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    set half     [expr {($length + 1) / 2}]
    set outbound [lsort -real -increasing -index 2 [lrange $wedge 0 [expr {$half - 1}]]]
    set inbound  [lsort -real -decreasing -index 2 [lrange $wedge $half end]]
    set order    [lmap entry [concat $outbound $inbound] { lindex $entry 0 }]

    lassign [dict get $chain_ends $k] shift_net latch
    set previous ""
    foreach inst $order {
        connect_pin $inst SI $shift_net
        if {$previous ne ""} {
            lassign [inst_centre $previous] x0 y0
            lassign [inst_centre $inst] x1 y1
            set longest_hop [expr {max($longest_hop, abs($x1 - $x0) + abs($y1 - $y0))}]
        }
        set shift_net [output_net $block $inst]
        set previous $inst
    }
    connect_pin $latch D $shift_net

    puts $chain_file "$k [join [lmap inst $order { $inst getName }]]"
}
close $chain_file

utl::info FLW 904 [format "Scan stitch: %d flops in %d chains of %d to %d, longest hop %.1f um" \
    $flop_count $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
    [expr {$longest_hop / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
