# ============================================================================
# export_stage.tcl : DEF and netlist of one stage database
# ============================================================================
read_db $::env(EXPORT_ODB)
set block [ord::get_db_block]

if {$::env(EXPORT_DEF) ne ""} {
    write_def $::env(EXPORT_DEF)
}

# Ports named in EXPORT_DROP_PORTS leave the netlist, and their nets stay as
# inner wires. This is done in this session only, never in a stage database.
set dropped 0
foreach pattern $::env(EXPORT_DROP_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr dropped
        }
    }
}
if {[llength $::env(EXPORT_DROP_PORTS)] && $dropped == 0} {
    error "export_stage.tcl: no port matches $::env(EXPORT_DROP_PORTS)"
}

# Taps and fillers have no function and no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
if {$::env(EXPORT_NETLIST) ne ""} {
    write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)
}
