# ============================================================================
# flat_timing.tcl : flat setup, hold, slice budgets and scan hops
# ============================================================================
# Env: those of flat_session.tcl, with FLAT_BUDGET_SDC (the slice
# constraints of the mode, which set the port budgets).

source [file join [file dirname [info script]] flat_session.tcl]

set period [get_property $core_clock period]

proc location {name} {
    global slices
    set owner [lindex [split $name /] 0]
    expr {$owner in $slices ? $owner : "top"}
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
section "Setup and hold (ps)"
note [format "%-6s %10s %14s %10s  %s" check WNS TNS failing "failing paths by level, start>end"]

# Every endpoint is fetched and the failing ones are counted here. A search
# bounded by -slack_max left the point lists of later searches without pins.
set worst_paths {}
foreach {check delay} {setup max hold min} {
    set failing {}
    foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$slack < 0} {
            lappend failing [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    set levels [dict create]
    foreach path $failing {
        dict incr levels "[location [lindex $path 1]]>[location [lindex $path 2]]"
    }
    set levels [join [lmap {level count} [lsort -stride 2 $levels] { list $level $count }] ", "]

    set wns [worst_slack -$delay]
    set tns [total_negative_slack -$delay]
    note [format "%-6s %10.1f %14.1f %10d  %s" $check $wns $tns [llength $failing] $levels]
    foreach path [lrange [lsort -real -index 0 $failing] 0 4] {
        lappend worst_paths [format "%-6s %9.1f  %s -> %s" $check {*}$path]
    }
    verdict flat/$check [expr {$wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $wns $tns [llength $failing]]
}
if {[llength $worst_paths]} {
    note ""
    note "Worst failing endpoints (ps)"
    foreach line $worst_paths {
        note $line
    }
}

set paths_file [file join $::env(FLAT_OUT) paths.rpt]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $paths_file
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths_file
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $paths_file
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths_file

# ----------------------------------------------------------------------------
# Slice port budgets
# ----------------------------------------------------------------------------
# The budgets are read from the slice constraints of the mode. They run in
# a separate interpreter in which timing commands do nothing, apart from
# the setup uncertainty, which is kept.
set reader [interp create]
$reader eval {
    proc unknown {args} {
        return ""
    }
    proc set_clock_uncertainty {args} {
        set at [lsearch -exact $args -setup]
        if {$at >= 0} {
            set ::setup_uncertainty [lindex $args [expr {$at + 1}]]
        }
    }
}
$reader eval [list source $::env(FLAT_BUDGET_SDC)]

# The reset pin and the scan ports take the mode's budgets unless the
# constraints set their own.
foreach {name default} {reset_budget input_budget scan_input_budget input_budget scan_output_budget output_budget} {
    if {![$reader eval [list info exists ::$name]] && [$reader eval [list info exists ::$default]]} {
        $reader eval [list set ::$name [$reader eval [list set ::$default]]]
    }
}
foreach name {input_budget output_budget output_min reset_budget scan_input_budget scan_output_budget setup_uncertainty} {
    if {![$reader eval [list info exists ::$name]]} {
        error "flat: $::env(FLAT_BUDGET_SDC) sets no $name"
    }
    set $name [$reader eval [list set ::$name]]
}
interp delete $reader
set output_floor [expr {-$output_min}]

# Port classes, each judged in one mode at one corner: name, mode, corner,
# ports, figure, budget, and whether the budget is a most or a least.
# Outputs count from the mean clock arrival at the slice's own registers in
# this context, midway between early and late, as the slice constraints
# count their port delays, and are taken at the driving cell inside the
# slice, so that the top's load is included. scan_out leaves a latch that
# opens on the falling edge, so it counts from there. An input's figure is
# its path to capture setup without the setup uncertainty.
set functional_outputs {alloc_* mac_core_ready mac_rx_credit mac_tx_data* mac_tx_sideband* mac_tx_valid sts_* xbar_tx_*}
set functional_inputs  {alloc_grant_* ctl_* mac_link_fault mac_rx_* mac_tx_credit xbar_rx_*}
set classes [list \
    output      func  slow $functional_outputs late  $output_budget      most  \
    early       func  fast $functional_outputs early $output_floor       least \
    input       func  slow $functional_inputs  setup $input_budget       most  \
    reset       func  slow rst_n               reset $reset_budget       most  \
    scan_output shift slow scan_out*           late  $scan_output_budget most  \
    scan_input  shift slow scan_in*            setup $scan_input_budget  most]

set active {}
foreach {class mode corner patterns figure budget bound} $classes {
    if {$mode eq $::env(FLAT_MODE) && $corner eq $::env(FLAT_CORNER)} {
        lappend active $class $patterns $figure $budget $bound
    }
}

# Whether a figure lies beyond a limit, or beyond another figure, on the
# failing side of a budget that is a most or a least.
proc beyond {value limit bound} {
    expr {$bound eq "most" ? $value > $limit : $value < $limit}
}

proc matches {port patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $port]} {
            return 1
        }
    }
    return 0
}

# The reset pin's own figure comes from clocked paths alone. The top's
# rst_n port reaches it as well, bounded by a set_max_delay without clock
# latency, and that bound would read as about one insertion delay too much.
proc reset_figure {inner mean} {
    global period setup_uncertainty
    set worst {}
    foreach end [find_timing_paths -path_delay max -through $inner -group_path_count 100 -endpoint_path_count 100] {
        if {[get_property $end startpoint_clock] eq ""} {
            continue
        }
        foreach point [get_property $end points] {
            if {[get_full_name [get_property $point pin]] eq [get_full_name $inner]} {
                set required [expr {[get_property $point arrival] + [get_property $end slack]}]
                set figure [expr {$period + $mean - $required - $setup_uncertainty}]
                if {![llength $worst] || $figure > [lindex $worst 0]} {
                    set worst [list $figure [get_full_name [get_property $end startpoint]] \
                        [get_full_name [get_property $end endpoint]]]
                }
                break
            }
        }
    }
    return $worst
}

section "Slice port budgets (ps)"
note "budgets from $::env(FLAT_BUDGET_SDC)"
if {![llength $active]} {
    note "no port class is judged in $::env(FLAT_MODE) mode at $::env(FLAT_CORNER)"
}

set registers [register_clock_pins $core_clock $slices]
set budgets   [open [file join $::env(FLAT_OUT) budgets.csv] w]
puts $budgets "slice,port,figure,ps,budget,own_ps"

# Clock reference of each slice: the mean register arrival, and the early
# and late arrival at its clock pin, whose spread is the top's share of the
# clock variation that the figures carry.
set means  {}
set halves {}
note [format "%-10s %10s %10s %10s %10s" slice mean "tap early" "tap late" "tap spread"]
foreach slice $slices {
    set arrivals [lmap pin [dict get $registers $slice] { mid_arrival $pin }]
    set arrivals [lsearch -all -inline -not -exact $arrivals ""]
    if {![llength $arrivals]} {
        continue
    }
    dict set means $slice [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach inner [inner_pins $slice clk] {
        if {[get_property $inner direction] ne "input"} {
            continue
        }
        set early [finite [get_property $inner arrival_min_rise]]
        set late  [finite [get_property $inner arrival_max_rise]]
        if {$early ne "" && $late ne ""} {
            note [format "%-10s %10.1f %10.1f %10.1f %10.1f" $slice [dict get $means $slice] $early $late [expr {$late - $early}]]
            dict set halves $slice [expr {($late - $early) / 2.0}]
        }
        break
    }
}

# Figures of every active class: {class {slice {port figure}}}
# An input that no cell reads inside the slice, or an output that no cell
# drives, has no figure and is listed apart.
set figures    [dict create]
set paths      [dict create]
set unread     [dict create]
set unmeasured {}
foreach slice $slices {
    if {![dict exists $means $slice]} {
        lappend unmeasured "$slice registers"
        continue
    }
    set mean [dict get $means $slice]
    foreach pin [get_pins $slice/*] {
        set port  [lindex [split [get_full_name $pin] /] end]
        set shift [expr {[string match scan_out* $port] ? $period / 2.0 : 0.0}]
        set outward [expr {[get_property $pin direction] eq "output"}]
        foreach {class patterns figure budget bound} $active {
            if {![matches $port $patterns] || $outward != ($figure in {late early})} {
                continue
            }
            set value ""
            set reached 0
            foreach inner [inner_pins $slice $port] {
                set direction [get_property $inner direction]
                if {$direction eq [expr {$outward ? "output" : "input"}]} {
                    incr reached
                }
                set here ""
                if {$figure in {late early} && $direction eq "output"} {
                    set time [finite [get_property $inner [expr {$figure eq "late" ? "arrival_max" : "arrival_min"}]]]
                    if {$time ne ""} {
                        set here [expr {$time - $shift - $mean}]
                    }
                } elseif {$figure eq "setup" && $direction eq "input"} {
                    set time [finite [get_property $inner required_max]]
                    if {$time ne ""} {
                        set here [expr {$period + $mean - $time - $setup_uncertainty}]
                        puts $budgets "$slice,$port,input_slew,[format %.2f [get_property $inner slew_max]],,"
                    }
                } elseif {$figure eq "reset" && $direction eq "input"} {
                    set worst [reset_figure $inner $mean]
                    if {[llength $worst]} {
                        set here [lindex $worst 0]
                        dict set paths $slice [lrange $worst 1 2]
                    }
                }
                if {$here ne "" && ($value eq "" || [beyond $here $value $bound])} {
                    set value $here
                }
            }
            if {!$reached} {
                dict lappend unread $class $slice/$port
                continue
            }
            if {$value eq ""} {
                lappend unmeasured "$slice/$port $class"
                continue
            }
            dict set figures $class $slice $port $value
            set half [expr {[dict exists $halves $slice] ? [dict get $halves $slice] : 0.0}]
            set own  [expr {$value + ($bound eq "most" ? -$half : $half)}]
            puts $budgets "$slice,$port,$class,[format %.2f $value],$budget,[format %.4f $own]"
        }
    }
}
close $budgets

# One table and one verdict for each class. A slice's figures are its own
# when half the tap's early-to-late spread is taken out: that spread is the
# top's clock variation up to the slice's clock pin, which the top's budget
# carries. The verdict is on those figures; the raw ones are listed too.
foreach {class patterns figure budget bound} $active {
    set sign [expr {$bound eq "most" ? -1.0 : 1.0}]
    note ""
    note [format "%s: %s, %s %.1f ps" $class [join $patterns " "] [expr {$bound eq "most" ? "at most" : "at least"}] $budget]
    note [format "%-10s %8s %6s %9s  %-24s %6s %8s" slice "raw over" ports "raw worst" port over worst]
    set over_all  0
    set ports_all 0
    set inner_all 0
    set worst_all {}
    foreach slice $slices {
        if {![dict exists $figures $class $slice]} {
            note [format "%-10s %8s %6d %9s" $slice - 0 -]
            continue
        }
        set half  [expr {[dict exists $halves $slice] ? [dict get $halves $slice] : 0.0}]
        set over  0
        set inner 0
        set worst {}
        dict for {port value} [dict get $figures $class $slice] {
            set own [expr {$value + $sign * $half}]
            if {[beyond $value $budget $bound]} {
                incr over
            }
            if {[beyond $own $budget $bound]} {
                incr inner
            }
            if {![llength $worst] || [beyond $own [lindex $worst 0] $bound]} {
                set worst [list $own $port $value]
            }
        }
        set ports [dict size [dict get $figures $class $slice]]
        note [format "%-10s %8d %6d %9.1f  %-24s %6d %8.1f" $slice $over $ports [lindex $worst 2] [lindex $worst 1] $inner \
            [lindex $worst 0]]
        if {$class eq "reset" && [dict exists $paths $slice]} {
            note [format "%-10s path %s -> %s" "" {*}[dict get $paths $slice]]
        }
        incr over_all  $over
        incr inner_all $inner
        incr ports_all $ports
        if {![llength $worst_all] || [beyond [lindex $worst 0] [lindex $worst_all 0] $bound]} {
            set worst_all [list [lindex $worst 0] $slice/[lindex $worst 1] [lindex $worst 2]]
        }
    }
    if {[dict exists $unread $class]} {
        set ports [dict get $unread $class]
        note [format "%d ports without a cell on the inside, such as %s" [llength $ports] [join [lrange $ports 0 3] " "]]
    }
    if {![llength $worst_all]} {
        verdict flat/budget_$class 0 "no figure"
        continue
    }
    note "$over_all over with the top's clock variation up to the pin included"
    verdict flat/budget_$class [expr {$inner_all == 0}] \
        [format "%d of %d over, worst %.1f ps at %s (%.1f ps with the tap's variation), %s %.1f ps" \
            $inner_all $ports_all {*}$worst_all [expr {$bound eq "most" ? "at most" : "at least"}] $budget]
}
verdict flat/budget_measured [expr {[llength $unmeasured] == 0}] \
    [string trim "[llength $unmeasured] ports without a figure [lrange $unmeasured 0 3]"]

# ----------------------------------------------------------------------------
# Scan hops
# ----------------------------------------------------------------------------
# Chain k leaves the top's lock-up latch, runs through the slices in the
# order of hrs_top.sv and ends at scan_out[k]. Each hop is one search for
# the worst hold path per endpoint, and a path is given to its chain by the
# slice pins that it passes.
if {$::env(FLAT_MODE) eq "shift"} {
    section "Scan hops, hold (ps)"
    set order {u_slice_0 u_slice_2 u_slice_4 u_slice_6 u_slice_7 u_slice_5 u_slice_3 u_slice_1}
    set chains [llength [get_pins [lindex $order 0]/scan_in*]]

    set hops [list [list top [lindex $order 0]]]
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        lappend hops [list $from $to]
    }
    lappend hops [list [lindex $order end] scan_out]

    set csv [open [file join $::env(FLAT_OUT) scan_hops.csv] w]
    puts $csv "chain,from,to,hold_slack_ps,startpoint,endpoint"
    note [format "%-10s %-10s %10s %6s %8s" from to "worst" chain chains]

    set worst_hop  ""
    set hop_faults {}
    foreach hop $hops {
        lassign $hop from to
        if {$from eq "top"} {
            set through [list -through [get_pins $to/scan_in*]]
            set keyed   [list $to scan_in]
        } elseif {$to eq "scan_out"} {
            set through [list -through [get_pins $from/scan_out*] -to [get_ports scan_out*]]
            set keyed   [list $from scan_out]
        } else {
            set through [list -through [get_pins $from/scan_out*] -through [get_pins $to/scan_in*]]
            set keyed   [list $to scan_in]
        }

        set chain_of [dict create]
        for {set k 0} {$k < $chains} {incr k} {
            foreach inner [inner_pins [lindex $keyed 0] "[lindex $keyed 1]\[$k\]"] {
                dict set chain_of [get_full_name $inner] $k
            }
        }

        set slack [dict create]
        foreach end [find_timing_paths -path_delay min {*}$through -group_path_count 100000 -endpoint_path_count 1] {
            foreach point [get_property $end points] {
                set name [get_full_name [get_property $point pin]]
                if {[dict exists $chain_of $name]} {
                    set k [dict get $chain_of $name]
                    set value [get_property $end slack]
                    if {![dict exists $slack $k] || $value < [lindex [dict get $slack $k] 0]} {
                        dict set slack $k [list $value [get_full_name [get_property $end startpoint]] \
                            [get_full_name [get_property $end endpoint]]]
                    }
                    break
                }
            }
        }

        set worst {1e30 none}
        for {set k 0} {$k < $chains} {incr k} {
            if {![dict exists $slack $k]} {
                lappend hop_faults "$from->$to chain $k has no path"
                puts $csv "$k,$from,$to,,,"
                continue
            }
            lassign [dict get $slack $k] value start finish
            puts $csv "$k,$from,$to,[format %.2f $value],$start,$finish"
            if {$value < [lindex $worst 0]} {
                set worst [list $value $k]
            }
        }
        note [format "%-10s %-10s %10.1f %6s %8d" $from $to {*}$worst [dict size $slack]]
        if {$worst_hop eq "" || [lindex $worst 0] < [lindex $worst_hop 0]} {
            set worst_hop [list [lindex $worst 0] "$from->$to chain [lindex $worst 1]"]
        }
    }
    close $csv

    verdict flat/scan_hops [expr {[llength $hop_faults] == 0 && [lindex $worst_hop 0] >= 0}] \
        [string trim [format "%d chains, worst hold slack %.1f ps at %s, %d hops without a path %s" \
            $chains {*}$worst_hop [llength $hop_faults] [lrange $hop_faults 0 2]]]
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
section "Result"
note [format "flat timing %s %s: %s" $::env(FLAT_MODE) $::env(FLAT_CORNER) [expr {$failures ? "FAIL, $failures checks" : "PASS"}]]
close $summary
if {$failures} {
    exit 1
}
