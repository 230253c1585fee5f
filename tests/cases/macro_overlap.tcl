# ============================================================================
# macro_overlap.tcl : one data bank moved onto another
# ============================================================================
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend banks [list [$inst getName] $inst]
    }
}
set banks [lmap pair [lsort -index 0 $banks] { lindex $pair 1 }]

lassign [[lindex $banks 0] getOrigin] x y
set moved [lindex $banks 1]
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setOrigin [expr {$x + 2000}] $y
$moved setPlacementStatus $status
write_db $::env(FAULT_OUT)
