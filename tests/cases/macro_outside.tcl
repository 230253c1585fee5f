# ============================================================================
# macro_outside.tcl : routing table moved past the core edge
# ============================================================================
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lassign [$inst getOrigin] x y
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrigin [expr {[[$block getCoreArea] xMax] - 1000}] $y
        $inst setPlacementStatus $status
    }
}
write_db $::env(FAULT_OUT)
