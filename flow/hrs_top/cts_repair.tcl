# ============================================================================
# cts_repair.tcl : branch latency, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)

# The H-tree's wires are estimated from a global route with its own layers.
# Placement estimates put the taps about 20 ps late on run R26, and the top's
# branch then came out late against the slices' registers.
source $::env(TREE_ROUTE_TCL)
global_route
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Branch latency
# ----------------------------------------------------------------------------
# The top's registers are to see the clock when the slices' registers do:
# the mean tap arrival plus the slice's own mean register latency at the
# tap's slew, which the slice's latency report gives. Both are taken midway
# between early and late, as the port budgets take the mean. The SDC
# derates late delays by 5% from a clock source of no latency, so the
# midway tap arrival is the late one over 1.05. Detailed routing put the
# top's registers later than this estimate, so the branch aims that much
# early (BRANCH_ROUTE_OFFSET).
# The flow sources this file inside a procedure, and the procedures below
# share these.
global slice_register_latency latency_slews late_derate
source $::env(SLICE_LATENCY_FILE)
set latency_slews [lsort -integer [lmap key [array names slice_register_latency slow,*] { lindex [split $key ,] 1 }]]
if {[llength $latency_slews] < 2} {
    error "cts_repair.tcl: $::env(SLICE_LATENCY_FILE) gives no slow latency table"
}
set late_derate 1.05

proc slice_latency {slew} {
    global slice_register_latency latency_slews
    set below [lindex $latency_slews 0]
    foreach above [lrange $latency_slews 1 end] {
        if {$slew <= $above || $above == [lindex $latency_slews end]} {
            break
        }
        set below $above
    }
    set low  $slice_register_latency(slow,$below)
    set high $slice_register_latency(slow,$above)
    expr {$low + ($high - $low) * ($slew - $below) / double($above - $below)}
}

proc slice_register_mean {} {
    global late_derate
    set pins [get_pins u_slice_*/clk]
    if {[llength $pins] != 8} {
        error "cts_repair.tcl: expected eight slice clock pins"
    }
    set arrivals [lmap pin $pins { expr {[get_property $pin arrival_max_rise] / $late_derate} }]
    set slews    [lmap pin $pins { get_property $pin slew_max }]
    set tap  [expr {[tcl::mathop::+ {*}$arrivals] / 8.0}]
    set slew [expr {[tcl::mathop::+ {*}$slews] / 8.0}]
    list $tap $slew [expr {$tap + [slice_latency $slew] - $::env(BRANCH_ROUTE_OFFSET)}]
}

proc branch_report {added} {
    lassign [slice_register_mean] tap slew target
    set top [mean_clock_arrival clk slow]
    utl::info FLW 914 [format "Branch: top mean %.1f ps, aim %.1f ps (tap %.1f ps, slew %.1f ps), %d delay buffers" \
        $top $target $tap $slew $added]
    expr {$target - $top}
}

# Buffers go in front of the branch's root until the top is no longer early.
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set branch_root  [$block findInst clk_branch_root]
set input        [$branch_root findITerm A]
set added        0
set deficit      [branch_report $added]
while {$deficit > 0.0} {
    if {$added == 40} {
        error "cts_repair.tcl: 40 delay buffers leave the branch $deficit ps early"
    }

    # The new buffer goes between the branch root and whatever fed it.
    global_route -start_incremental
    set name   clk_branch_delay_$added
    set buffer [odb::dbInst_create $block $delay_master $name]
    set box    [$branch_root getBBox]
    $buffer setLocation [expr {[$box xMin] - ($added + 1) * 2 * [$delay_master getWidth]}] [$box yMin]
    $buffer setOrient [$branch_root getOrient]
    $buffer setPlacementStatus PLACED
    set net  [odb::dbNet_create $block ${name}_out]
    set feed [$input getNet]
    $net setSigType CLOCK
    unset_dont_touch [get_nets [$feed getName]]
    $input disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input connect $net
    set_dont_touch [get_nets [$feed getName]]
    set_dont_touch [get_nets ${name}_out]
    set_dont_touch [get_cells $name]
    incr added
    global_route -end_incremental
    estimate_parasitics -global_routing
    set deficit [branch_report $added]
}

# A buffer's step is about 30 ps, so the sizes of the last two are chosen
# for the least difference.
set sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx12f}
set tuned [lmap index [list [expr {$added - 2}] [expr {$added - 1}]] {
    if {$index < 0} continue
    $block findInst clk_branch_delay_$index
}]
set combinations [lmap size $sizes { list $size }]
if {[llength $tuned] == 2} {
    set combinations [concat {*}[lmap first $sizes { lmap second $sizes { list $first $second } }]]
}
set choice [list [expr {abs($deficit)}] [lmap inst $tuned { [$inst getMaster] getName }]]
foreach combination [expr {[llength $tuned] ? $combinations : {}}] {
    foreach inst $tuned size $combination {
        unset_dont_touch [get_cells [$inst getName]]
        $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
        set_dont_touch [get_cells [$inst getName]]
    }
    estimate_parasitics -global_routing
    set gap [expr {abs([branch_report $added])}]
    if {$gap < [lindex $choice 0]} {
        set choice [list $gap [lmap inst $tuned { [$inst getMaster] getName }]]
    }
}
foreach inst $tuned master [lindex $choice 1] {
    unset_dont_touch [get_cells [$inst getName]]
    $inst swapMaster [[ord::get_db] findMaster $master]
    set_dont_touch [get_cells [$inst getName]]
}
estimate_parasitics -global_routing
set deficit [branch_report $added]
utl::info FLW 918 [format "Branch: last delay buffers %s, %.1f ps from the aim" [lindex $choice 1] $deficit]
global_connect
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
    utl::info FLW 915 [format "After the tree, %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
lassign [slice_register_mean] tap slew target
utl::info FLW 916 [format "Tap arrival %.1f ps, branch aim %.1f ps, top register mean %.1f ps at SS" \
    $tap $target [mean_clock_arrival clk slow]]
