# ============================================================================
# output_flavor.tcl : threshold voltage of the cells ahead of each output
# ============================================================================
# The routed repair leaves a few outputs just short of hold at FF, where the
# next hold cell would cost more setup at SS than the output has, and puts
# more delay than the pin needs in front of some scan_out pins, which costs
# setup at SS. A Vt swap, to the cell of the same footprint in another threshold voltage,
# moves its delay by a few ps and no wire, so the buffers and inverters
# between each output and its register or latch are trimmed here, on exact
# extraction. An output short of hold gets Vt swaps to slower cells, from the pin back,
# while its setup stays above the routed hold margin. A scan_out hold cell
# gets a Vt swap to its faster cell where the pin's hold stays above that margin.

set block  [ord::get_db_block]
set db     [ord::get_db]
set margin $::env(ROUTED_HOLD_MARGIN)

extract_parasitics -for_timing -exact -ext_model_file $::env(RCX_RULES)

# Threshold voltages in order of speed. The flow sources this file inside a
# procedure, so what the procedures below share stands in the global namespace.
set ::output_flavors {SL L R}

proc vt_swap {master step} {
    set flavors $::output_flavors
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavor]} {
        return NULL
    }
    set at [expr {[lsearch -exact $flavors $flavor] + $step}]
    if {$at < 0 || $at >= [llength $flavors]} {
        return NULL
    }
    [ord::get_db] findMaster $stem[lindex $flavors $at]
}

# Buffers and inverters from the pin back to the first cell that is
# neither, each driving the next stage alone, and a scan_out's lock-up latch.
proc stages {bterm} {
    set found {}
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr sinks
            }
        }
        if {$driver eq "" || $sinks + [llength [$net getBTerms]] != 1} {
            break
        }
        if {[string match DLL* [[$driver getMaster] getName]]} {
            lappend found $driver
            break
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            break
        }
        lappend found $driver
        set net [[$driver findITerm A] getNet]
    }
    return $found
}

# The output drivers are dont_touch against sizing, which a Vt swap keeps.
proc swap {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $kept
}

proc hold_slack {port} {
    get_property [get_ports $port] slack_min
}

# Setup at the pin, and at the latch's data pin, whose setup a slower latch
# raises.
proc setup_slack {port inst} {
    set slack [get_property [get_ports $port] slack_max]
    set data [get_pins -quiet [$inst getName]/D]
    if {[llength $data]} {
        set slack [expr {min($slack, [get_property $data slack_max], [get_property $data slack_min])}]
    }
    return $slack
}

set slower 0
set faster 0
set short {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set port [$bterm getName]

    # Outputs short of hold
    # The router's extraction reads the lock-up latch paths to scan_out
    # about 2 ps later at SS than sign-off, so their setup may go 1 ps under
    # the margin.
    set floor [expr {[string match scan_out* $port] ? $margin - 1 : $margin}]
    set target [expr {[string match scan_out* $port] ? $::env(SCAN_OUT_HOLD_TARGET) : $::env(OUTPUT_HOLD_TARGET)}]
    if {[hold_slack $port] < $target} {
        foreach inst [stages $bterm] {
            while {[hold_slack $port] < $target} {
                set master [$inst getMaster]
                set slow [vt_swap $master 1]
                if {$slow eq "NULL"} break
                swap $inst $slow
                if {[setup_slack $port $inst] < $floor} {
                    swap $inst $master
                    break
                }
                incr slower
            }
        }
        if {[hold_slack $port] < $margin} {
            lappend short $port
        }
        if {![string match scan_out* $port]} continue
    }

    # scan_out hold cells with hold to spare
    if {![string match scan_out* $port]} continue
    foreach inst [stages $bterm] {
        if {![string match hold* [$inst getName]]} continue
        set master [$inst getMaster]
        set fast [vt_swap $master -1]
        if {$fast eq "NULL"} continue
        swap $inst $fast
        if {[hold_slack $port] < $margin} {
            swap $inst $master
        } else {
            incr faster
        }
    }
}
utl::info FLW 910 "Output stages: $slower Vt swaps to a slower cell, $faster scan_out hold cells to a faster Vt, [llength $short] outputs still short of hold [lrange $short 0 3]"

# Endpoints short of the routed setup margin
# Sign-off reads some port and input paths up to 2 ps later than the
# router's extraction, so the margin is held here on exact extraction. Each
# cell on the worst path, the capturing register included, takes its faster
# Vt where that gains setup and every path through the cell keeps its hold
# above the routed hold margin, or as it was.
set setup_margin $::env(ROUTED_SETUP_MARGIN)

proc pin_hold {inst} {
    set worst 1e9
    foreach pin [get_pins -quiet [$inst getName]/*] {
        if {[get_property $pin direction] ni {input output}} continue
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set sped 0
set late {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst ne "NULL" && $inst ni $cells} {
            lappend cells $inst
        }
    }
    lappend late $end $cells
}
foreach {end cells} $late {
    set end_pin [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    foreach inst [lreverse $cells] {
        set before [get_property $end_pin slack_max]
        if {$before >= $setup_margin} break
        set master [$inst getMaster]
        set fast [vt_swap $master -1]
        if {$fast eq "NULL"} continue
        set hold_before [pin_hold $inst]
        set setup_before [worst_slack -max]
        swap $inst $fast
        if {[get_property $end_pin slack_max] <= $before + 0.05
            || [pin_hold $inst] < min($margin, $hold_before)
            || [worst_slack -max] < min($setup_before, $setup_margin)} {
            swap $inst $master
        } else {
            incr sped
        }
    }
}
utl::info FLW 912 "Setup: [expr {[llength $late] / 2}] endpoints under $setup_margin ps, $sped Vt swaps to a faster cell"

# scan_out still short of hold
# Where the flavours have run out, a BUFx4 in place of the BUFx2 at the pin
# is slower at FF on the light scan_out load and faster at SS. The larger
# cell is legalized and its nets are routed again.
set resized {}
foreach port $short {
    if {![string match scan_out* $port]} continue
    set first [lindex [stages [$block findBTerm $port]] 0]
    if {$first eq ""} continue
    if {![regexp {^BUFx2_ASAP7_75t_(SL|L|R)$} [[$first getMaster] getName] -> flavor]} continue
    lappend resized $first [$db findMaster BUFx4_ASAP7_75t_$flavor]
}
if {[llength $resized]} {
    global_route -start_incremental
    foreach {inst master} $resized {
        swap $inst $master
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
    extract_parasitics -for_timing -exact -ext_model_file $::env(RCX_RULES)
    set still {}
    foreach {inst master} $resized {
        set port [[lindex [[[$inst findITerm Y] getNet] getBTerms] 0] getName]
        if {[hold_slack $port] < $margin} {
            lappend still $port
        }
    }
    utl::info FLW 913 "scan_out drivers one size up: [expr {[llength $resized] / 2}], still short of hold: [llength $still] $still"
}

# Register inputs still short of hold
# The routed repair can end with a flop input under its hold margin at SS,
# whose last round changes nothing (an input pin path of R52, -0.7 ps at
# sign-off). A BUFx2 at that D pin, about 12 ps at SS, where setup leaves
# room for it, is placed and routed like the drivers above.
set delayed {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 50 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port] || [get_property $end slack_max] < 20.0} continue
    set flop [$block findInst [get_full_name [get_cells -of_objects $end]]]
    if {$flop eq "NULL" || [lsearch -exact $delayed $flop] >= 0} continue
    set index [llength $delayed]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $end] \
        -buffer_name hold_eco_$index -net_name hold_eco_net_$index
    lappend delayed $flop
}
if {[llength $delayed]} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
    extract_parasitics -for_timing -exact -ext_model_file $::env(RCX_RULES)
}
utl::info FLW 925 "Buffers at register inputs short of hold: [llength $delayed]"

foreach corner $::env(CORNERS) {
    utl::info FLW 911 [format "After the output Vt swaps, %s: setup wns %.1f, hold wns %.1f" $corner \
        [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
