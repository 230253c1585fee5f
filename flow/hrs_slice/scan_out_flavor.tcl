# ============================================================================
# scan_out_flavor.tcl : faster hold buffers on the scan outputs
# ============================================================================
# Each scan_out leaves its lock-up latch after the falling edge, and the
# routed repair puts a hold buffer or delay cell in front of the pin. It
# takes more delay than the pin's 30 ps hold needs and cost ten outputs 0.4
# to 5.3 ps of setup at SS, so it is swapped for its low-Vt twin. The twin has
# the same outline and pins, so no wire moves.

set block [ord::get_db_block]
set db    [ord::get_db]

proc low_vt_twin {master_name} {
    if {![regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_L} twin]} {
        return ""
    }
    return $twin
}

set swapped 0
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue

    # Buffers and delay cells from the pin back to the lock-up latch
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set kind [[$driver getMaster] getName]
        if {!([string match BUF* $kind] || [string match HB* $kind])} {
            break
        }
        if {[string match hold* [$driver getName]]} {
            set twin [$db findMaster [low_vt_twin [[$driver getMaster] getName]]]
            if {$twin ne "NULL"} {
                $driver swapMaster $twin
                incr swapped
            }
        }
        set net [[$driver findITerm A] getNet]
    }
}
utl::info FLW 910 "scan_out hold buffers swapped to low Vt: $swapped"

foreach corner $::env(CORNERS) {
    utl::info FLW 911 [format "After the scan_out swap, %s: setup wns %.1f, hold wns %.1f" $corner \
        [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
