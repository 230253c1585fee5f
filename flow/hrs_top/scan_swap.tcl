# ============================================================================
# scan_swap.tcl : scan equivalents for the top's registers
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: scan_en drives no net"
}

# The two reset synchronizers keep their asynchronous flops, which have no
# scan equivalent. test_mode bypasses them, so scan never needs their state.
set unscanned_pattern {u_reset_*.stage*}

set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFASRHQN* $master_name]} {
        if {![string match $unscanned_pattern [$inst getName]]} {
            error "scan_swap.tcl: [$inst getName] has an asynchronous reset and is no synchronizer"
        }
        lappend unscanned [$inst getName]
        continue
    }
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

    # SI takes the flop's own QN until the chains are stitched.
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
    set master_name [[$inst getMaster] getName]
    if {[string match DFF* $master_name] && ![string match DFFASRHQN* $master_name]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "scan_swap.tcl: flops without a scan equivalent: [lrange $plain 0 9]"
}
if {[llength $unscanned] != 4} {
    error "scan_swap.tcl: expected the four synchronizer flops outside scan, found: $unscanned"
}
utl::info FLW 911 "Scan swap: $swapped flops now SDFH, synchronizers left out: $unscanned"
