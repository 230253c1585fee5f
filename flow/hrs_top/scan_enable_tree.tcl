# ============================================================================
# scan_enable_tree.tcl : buffer tree for the top's scan_en
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# scan_en reaches every scan flop of the top and the eight slices' pins,
# along the whole spine. Placement repair's buffering is taken out and
# replaced by a tree of leaves, branches and trunks, so that the root's
# net reaches only the four trunks.
set leaf_size   24
set branch_size 8
set trunk_size  4
set leaf_cell   BUFx12f_ASAP7_75t_R
set branch_cell BUFx12f_ASAP7_75t_R
set trunk_cell  BUFx16f_ASAP7_75t_R
set root_cell   BUFx16f_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Root net and loads
# ----------------------------------------------------------------------------
set root_net [[$block findBTerm scan_en] getNet]
set port_loads [$root_net getITerms]
if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[string match BUF* [[$port_buffer getMaster] getName]]} {
        $port_buffer swapMaster [$db findMaster $root_cell]
        set root_net [[$port_buffer findITerm Y] getNet]
    }
}

# Repair may have used inverter pairs, so the walk keeps the polarity.
set sinks {}
set old_buffers {}
set pending [list [list $root_net 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(?:CK)?(BUF|INV)} $master -> kind]} {
            lappend old_buffers $inst
            lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind eq "INV")}]]
            continue
        }
        if {$inverted} {
            error "scan_enable_tree.tcl (top): [$inst getName] ($master) takes scan_en inverted"
        }
        set box [$inst getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
# ----------------------------------------------------------------------------
# Clusters by bisection
# ----------------------------------------------------------------------------
# Each cut halves the cluster across its longer side, so clusters come out
# compact and of nearly equal size. A cluster whose loads span more than
# max_span (half perimeter) is cut too, whatever its size: the tree's nets
# are kept from repair, and one branch of eight leaves spread over 157 x 117
# um across both halves of the spine reached 461 ps of slew at its far
# loads, against a limit of 320 ps.
set max_span [expr {150 * [$block getDbUnitsPerMicron]}]

proc bisect {items limit max_span} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $limit && $width + $height <= $max_span)} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half   [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $max_span] \
           [bisect [lrange $sorted $half end] $limit $max_span]
}

proc span {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc centre {items} {
    set count [llength $items]
    set x [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / $count}]
    list [expr {int($x)}] [expr {int($y)}]
}

# A buffer at the centre of its loads, which it takes off their net.
# Detailed placement legalizes it.
proc add_buffer {block master name items} {
    set net  [odb::dbNet_create $block ${name}_net]
    set inst [odb::dbInst_create $block $master $name]
    lassign [centre $items] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    foreach item $items {
        set iterm [lindex $item 0]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    return [list [$inst findITerm A] $x $y]
}

# ----------------------------------------------------------------------------
# Leaves, then branches
# ----------------------------------------------------------------------------
set widest 0
set leaves {}
set index 0
foreach cluster [bisect $sinks $leaf_size $max_span] {
    set widest [expr {max($widest, [span $cluster])}]
    lappend leaves [add_buffer $block [$db findMaster $leaf_cell] scan_enable_leaf_$index $cluster]
    incr index
}

set branches {}
set index 0
foreach cluster [bisect $leaves $branch_size $max_span] {
    set widest [expr {max($widest, [span $cluster])}]
    lappend branches [add_buffer $block [$db findMaster $branch_cell] scan_enable_branch_$index $cluster]
    incr index
}

set trunks {}
set index 0
foreach cluster [bisect $branches $trunk_size $max_span] {
    set widest [expr {max($widest, [span $cluster])}]
    lappend trunks [add_buffer $block [$db findMaster $trunk_cell] scan_enable_trunk_$index $cluster]
    incr index
}
foreach trunk $trunks {
    [lindex $trunk 0] connect $root_net
}

# Repair would take the tree apart again, so its buffers and nets are kept
# as built here.
foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
}

global_connect
utl::info FLW 918 "Scan enable tree: [llength $sinks] loads, [llength $leaves] leaves, [llength $branches] branches, [llength $trunks] trunks, [llength $old_buffers] buffers replaced, widest cluster [format %.1f [expr {$widest / double([$block getDbUnitsPerMicron])}]] um"
