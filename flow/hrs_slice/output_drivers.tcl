# ============================================================================
# output_drivers.tcl : strong drivers on the functional outputs
# ============================================================================
# Each output carries the heaviest load of its eight placements for setup at
# SS and the lightest for hold at FF (hrs_slice_boundary.sdc). With a small
# driver the two delays lie far apart, so a path late at SS can still change
# too early at FF, and a hold cell, which costs about 2.4 ps at SS for each
# ps at FF, finds no room. A BUFx12f drives 20 fF in about 22 ps at SS,
# against 43 ps for a BUFx3, and is no faster at FF on 1 fF.
#
# The MAC transmit registers sit behind the transmit clock gate, which puts
# them 3 to 7 ps ahead of the mean at FF. Their outputs get a BUFx24, which
# adds about 5 ps at FF on a light load for 5 ps at SS on a heavy one.
#
# The drivers are kept through later sizing. scan_out keeps its own buffers,
# since its loads are all under 2 fF.
set block [ord::get_db_block]
set db    [ord::get_db]
set transmit_master [$db findMaster BUFx24_ASAP7_75t_SL]
set other_master    [$db findMaster BUFx12f_ASAP7_75t_SL]

set sized 0
set transmit 0
set skipped {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* $port]} {
        continue
    }
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        lappend skipped $port
        continue
    }
    if {[string match mac_tx_data* $port] || [string match mac_tx_sideband* $port]} {
        $driver swapMaster $transmit_master
        incr transmit
    } else {
        $driver swapMaster $other_master
    }
    set_dont_touch [$driver getName]
    incr sized
}
utl::info FLW 922 "Output drivers: $sized sized, $transmit of them BUFx24 on the MAC transmit data, [llength $skipped] without a buffer [lrange $skipped 0 3]"
