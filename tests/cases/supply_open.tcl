# ============================================================================
# supply_open.tcl : VDD pin of one descriptor memory left open
# ============================================================================
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        [$inst findITerm VDD] disconnect
        break
    }
}
write_db $::env(FAULT_OUT)
