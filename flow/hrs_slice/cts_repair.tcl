# ============================================================================
# cts_repair.tcl : SRAM clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
# The SDC measures the port delays from the mean register clock arrival
# once the tree is built, so it is read again now, with the tree's wires
# estimated on both sides of it.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TREE_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins on early branches
# ----------------------------------------------------------------------------
# Each SRAM takes its clock through a buffer of its own from the nearest net
# of the ungated register tree that lets it see the clock about 25 ps before
# the mean register. That covers half of the 50 ps hold of its inputs and
# leaves the SRAM-to-SRAM pointer chase unchanged. The buffer stands beside
# the branch's driver and keeps the long wire to the SRAM off the branch.
set sram_lead        25.0
set buffer_delay     20.0
set buffer_master    [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set branch_window    40.0
set repeat_distance  40.0
set mean_arrival     [mean_clock_arrival clk slow]
set latest_branch    [expr {$mean_arrival - $sram_lead - $buffer_delay}]

proc clock_buffer {inst} {
    regexp {^(CK)?(BUF|INV)} [[$inst getMaster] getName]
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets of the tree reached from clk through buffers alone, so that no
# branch lies behind a clock gate, with the slow rising arrival at each.
set branches {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    set children {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
        } elseif {[clock_buffer $inst]} {
            lappend children [[$inst findITerm Y] getNet]
        }
    }
    if {[llength $children] && $driver ne "" && [clock_buffer $driver]} {
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        lappend branches [list $net $arrival {*}[centre [$driver getBBox]]]
    }
    lappend pending {*}$children
}
# A branch much earlier than that, such as the root net, would clock the
# SRAM far ahead of its input registers and cost hundreds of hold buffers,
# so the branches are taken from a window below the latest branch that
# arrives in time. The tree's levels can leave the aim itself between two
# levels.
set in_time {}
foreach branch $branches {
    if {[lindex $branch 1] <= $latest_branch} {
        lappend in_time [lindex $branch 1]
    }
}
if {![llength $in_time]} {
    error "cts_repair.tcl: no branch of the clock tree arrives by $latest_branch ps"
}
set earliest_branch [expr {[tcl::mathfunc::max {*}$in_time] - $branch_window}]
set early_branches {}
foreach branch $branches {
    set arrival [lindex $branch 1]
    if {$arrival <= $latest_branch && $arrival >= $earliest_branch} {
        lappend early_branches $branch
    }
}
if {![llength $early_branches]} {
    error "cts_repair.tcl: no branch of the clock tree arrives between $earliest_branch and $latest_branch ps"
}

set sram_pins {}
foreach pin $::sram_clock_pins {
    lassign $pin inst_name pin_name
    dict lappend sram_pins $inst_name $pin_name
}

dict for {inst_name pin_names} $sram_pins {
    set sram [$block findInst $inst_name]
    lassign [centre [[$sram findITerm [lindex $pin_names 0]] getBBox]] pin_x pin_y
    set nearest ""
    foreach branch $early_branches {
        lassign $branch net arrival x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            lassign $branch nearest best_arrival best_x best_y
            set best_distance $distance
        }
    }

    set name [string map {. _} $inst_name]_clock
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $best_x $best_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $net

    # An SRAM clock pin takes 25 fF. At the end of a wire of 100 um or more
    # that made the SRAM see the clock up to 100 ps late, which cost thousands
    # of hold buffers at its inputs, so a far SRAM gets a second buffer
    # beside its clock pin.
    set repeated [expr {$best_distance > $repeat_distance * $dbu}]
    if {$repeated} {
        set repeater [odb::dbInst_create $block $buffer_master ${name}_pin]
        $repeater setLocation $pin_x $pin_y
        $repeater setPlacementStatus PLACED
        set pin_net [odb::dbNet_create $block ${name}_pin_net]
        $pin_net setSigType CLOCK
        [$repeater findITerm A] connect $net
        [$repeater findITerm Y] connect $pin_net
        set net $pin_net
    }
    foreach pin_name $pin_names {
        [$sram findITerm $pin_name] connect $net
    }
    utl::info FLW 907 [format "%s clock from %s (%.1f ps, mean %.1f ps), %.1f um away%s" $inst_name \
        [$nearest getName] $best_arrival $mean_arrival [expr {double($best_distance) / $dbu}] \
        [expr {$repeated ? ", second buffer at the pin" : ""}]]
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    utl::info FLW 908 [format "After the tree, %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
