# ============================================================================
# place_checks.tcl : constraint, macro and supply checks after placement
# ============================================================================
# Env: CHECK_ODB, CHECK_SDC and CHECK_REPORT. Exits 1 on any failure, so
# that the flow stops there.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set report   [open $::env(CHECK_REPORT) w]
set failures 0

proc verdict {name good detail} {
    upvar report report failures failures
    set word [expr {$good ? "PASS" : "FAIL"}]
    puts $report [format "%-4s  %-26s %s" $word $name $detail]
    puts [format "%-4s  %-26s %s" $word $name $detail]
    if {!$good} {
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# The SDC is read with its messages captured: a pattern that finds no object
# leaves a warning, which fails here.
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set sdc_messages [sta::redirect_string_end]
set unmatched [regexp -all -line -inline {^.*(?:not found|matches nothing|no objects).*$} $sdc_messages]
verdict sdc/unmatched [expr {[llength $unmatched] == 0}] "[llength $unmatched] patterns that match nothing [lrange $unmatched 0 2]"

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_messages -> unconstrained
set unclocked 0
regexp {There (?:is|are) (\d+) unclocked register} $setup_messages -> unclocked
set loops 0
regexp {There (?:is|are) (\d+) combinational loops?} $setup_messages -> loops
set endpoints {}
set listing 0
foreach line [split $setup_messages \n] {
    if {[regexp {unconstrained endpoint} $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
        lappend endpoints $name
    } else {
        set listing 0
    }
}
verdict timing/unconstrained [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints [lrange $endpoints 0 2]"
verdict timing/unclocked [expr {$unclocked == 0}] "$unclocked unclocked registers"
verdict timing/loops [expr {$loops == 0}] "$loops combinational loops"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[$block getDb] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
        lappend illegal "$name off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
verdict macros/legal [expr {[llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 2]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
}
verdict supply/connected [expr {[llength $open_supplies] == 0}] "[llength $open_supplies] supply pins on no net [lrange $open_supplies 0 2]"

foreach net {VDD VSS} {
    set good [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
    verdict supply/grid_$net $good "grid of $net joined"
}

close $report
if {$failures > 0} {
    puts "PLACE CHECKS FAIL ($failures)"
    exit 1
}
puts "PLACE CHECKS PASS"
exit 0
