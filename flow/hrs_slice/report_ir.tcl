# ============================================================================
# report_ir.tcl : static drop of the placed slice grid
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Macro power as the specification budgets it, in watts
set macro_power {
    fakeram7_64x256    0.006
    fakeram_256x64     0.003
    fakeregfile_128x64 0.002
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        foreach corner $::env(CORNERS) {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master] -corner $corner
        }
    }
}

# The top feeds every M6 strap, which are the slice's supply pins.
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0  -corner slow
report_power -corner slow > $::env(REPORTS_DIR)/3_place_power.rpt
analyze_power_grid -net VDD -corner slow -fed_at_ports -voltage_file $::env(REPORTS_DIR)/3_place_ir_vdd.csv
analyze_power_grid -net VSS -corner slow -fed_at_ports -voltage_file $::env(REPORTS_DIR)/3_place_ir_vss.csv
