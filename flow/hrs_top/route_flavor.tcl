# ============================================================================
# route_flavor.tcl : low-Vt swaps on the last setup misses of the top
# ============================================================================
# Routed repair can end a few ps short on a path of the top's own logic.
# The cells on each failing path are swapped one threshold step faster
# (regular to low Vt, low to super-low Vt): the Vt swap keeps the outline
# and pins, so no wire moves. A round that costs hold at FF below the margin
# is taken back.

set db           [ord::get_db]
set setup_target $::env(ROUTED_SETUP_MARGIN)
set hold_floor   3.0

# One threshold step faster on the same footprint: regular to low Vt, and
# low to super-low Vt. A super-low-Vt master exists only where the flow
# loaded those libraries (ASAP7_USE_VT); the flow keeps them out of every
# other repair through DONT_USE_CELLS, so they enter the top only here, on
# paths that miss setup after routing.
proc low_vt_master {master_name} {
    if {[regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_L} swapped]
        || [regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} swapped]} {
        return [[ord::get_db] findMaster $swapped]
    }
    return NULL
}

proc slacks {} {
    list [worst_slack -corner slow -max] [worst_slack -corner fast -min]
}

# Cells of the data path into each endpoint that misses that have a faster Vt
proc failing_path_cells {target} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20 \
                      -endpoint_path_count 1 -slack_max $target] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {$pin eq "" || [get_property $pin is_clock]} {
                continue
            }
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && ![$inst isDoNotTouch] && [low_vt_master [[$inst getMaster] getName]] ne "NULL"} {
                dict set cells [$inst getName] $inst
            }
        }
    }
    dict values $cells
}

set swapped 0
for {set round 0} {$round < 5} {incr round} {
    lassign [slacks] setup hold
    if {$setup >= $setup_target} {
        break
    }
    set cells [failing_path_cells $setup_target]
    if {![llength $cells]} {
        break
    }
    set before {}
    foreach inst $cells {
        lappend before [list $inst [$inst getMaster]]
        $inst swapMaster [low_vt_master [[$inst getMaster] getName]]
    }
    lassign [slacks] new_setup new_hold
    if {$new_hold < $hold_floor && $new_hold < $hold} {
        foreach entry $before {
            lassign $entry inst master
            $inst swapMaster $master
        }
        utl::info FLW 919 [format "Round %d taken back: hold at FF would fall to %.1f ps" $round $new_hold]
        break
    }
    incr swapped [llength $cells]
    utl::info FLW 919 [format "Round %d: %d cells to low Vt, setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
        $round [llength $cells] $setup $new_setup $hold $new_hold]
}

foreach corner $::env(CORNERS) {
    utl::info FLW 920 [format "After the low-Vt swap (%d cells), %s: setup wns %.1f, hold wns %.1f" $swapped $corner \
        [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
