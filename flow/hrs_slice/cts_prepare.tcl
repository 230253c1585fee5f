# ============================================================================
# cts_prepare.tcl : clock wire values and SRAM clock pins before the tree
# ============================================================================

# Clock wires are routed on M5, which has well under the platform's default
# resistance, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, balanced
# apart from the registers. They are taken off the clock here and hung on an
# early branch of the register tree afterwards (cts_repair.tcl).
set block     [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
if {![llength $::sram_clock_pins]} {
    error "cts_prepare.tcl: no SRAM clock pin on net [$clock_net getName]"
}
utl::info FLW 906 "SRAM clock pins off the clock during the tree: [llength $::sram_clock_pins]"
