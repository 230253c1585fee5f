# ============================================================================
# scan_swap.tcl : replace every flop with its scan equivalent
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: scan_en drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name {SDFH\1} scan_name]} {
        continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan_swap.tcl: no scan equivalent $scan_name for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }

    # SE joins scan_en now, so that placement and repair see its load. SI
    # takes the flop's own QN until the chains are stitched, which needs no
    # tie cells; a shift before stitching only toggles each flop.
    [$scan_inst findITerm SE] connect $scan_enable
    set shift_net [dict get $nets QN]
    if {$shift_net eq "NULL"} {
        set shift_net [dict get $nets D]
    }
    [$scan_inst findITerm SI] connect $shift_net
    incr swapped
}

set plain {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "scan_swap.tcl: flops without a scan equivalent: [lrange $plain 0 9]"
}
utl::info FLW 901 "Scan swap: $swapped flops now SDFH"
