# ============================================================================
# power_sources.tcl : M9 feed points for the drop analysis
# ============================================================================

# The chip grid drops onto every M9 strap of each rail at 50 um spacing.
# The points are centered along each strap and written as the sign-off
# configuration's power sources.
set feed_pitch  50.0
set feed_file   $::env(TOP_POWER_SOURCES)

set block [ord::get_db_block]
set lines {}
foreach net_name {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] ne "M9"} continue
            set x      [expr {([$box xMin] + [$box xMax]) / 2000.0}]
            set bottom [expr {[$box yMin] / 1000.0}]
            set length [expr {([$box yMax] - [$box yMin]) / 1000.0}]
            set count  [expr {int(floor($length / $feed_pitch)) + 1}]
            set first  [expr {$bottom + ($length - ($count - 1) * $feed_pitch) / 2}]
            for {set k 0} {$k < $count} {incr k} {
                lappend points [format {["M9", %.3f, %.3f]} $x [expr {$first + $k * $feed_pitch}]]
            }
        }
    }
    if {![llength $points]} {
        error "no M9 strap found on $net_name"
    }
    lappend lines "$net_name = \[\n    [join $points ",\n    "],\n\]"
    puts "power sources: [llength $points] feed points on $net_name"
}

file mkdir [file dirname $feed_file]
set channel [open $feed_file w]
puts $channel "# M9 feed points of the top grid, $feed_pitch um apart along each strap"
puts $channel "\[power.sources\]"
puts $channel [join $lines "\n"]
close $channel
