# ============================================================================
# synth.tcl : gatesyn synthesis of the slice and the top
# ============================================================================
# gatesyn tools/synth.tcl LEVEL OUTPUT_DIR [RTL_DIR]
# LEVEL is hrs_slice or hrs_top. RTL_DIR defaults to rtl/ of the checkout and
# may point at a copy with another hrs_pkg.sv for trial sizes.

lassign $argv level output_dir rtl_dir
if {$rtl_dir eq ""} {
    set rtl_dir rtl
}
if {$level ni {hrs_slice hrs_top}} {
    error "synth.tcl: level must be hrs_slice or hrs_top, not '$level'"
}
file mkdir $output_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT} {
    lappend cell_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set macro_libs [lmap name {fakeram7_64x256 fakeram_256x64 fakeregfile_128x64} {
    file join $lib_dir $name.lib
}]

# Macros last, since the first library sets the units.
read_liberty $cell_libs
read_liberty $macro_libs
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# DFFHQx4 has no scan equivalent, and the falling-edge, set/reset and scan flops
# stay out so that every register can be swapped for SDFH after floorplan.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL*
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set sources [list $rtl_dir/hrs_pkg.sv {*}[lsort [glob -nocomplain $rtl_dir/lib/*.sv]]]
if {$level eq "hrs_slice"} {
    lappend sources {*}[lsort [glob $rtl_dir/slice/*.sv]]
} else {
    lappend sources {*}[lsort [glob $rtl_dir/slice/hrs_slice.sv $rtl_dir/top/*.sv]]
}
read_rtl -top $level {*}$sources
if {$level eq "hrs_top"} {
    read_rtl -blackbox hrs_slice
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set_thread_count 8

# Registers keep their RTL names and polarity, so that layout scripts,
# equivalence and the sign-off register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir /opt/signoff constraints/${level}_flow.sdc

# Port budgets count from the registers' mean clock arrival, so the clock is
# taken as arriving at the registers with no tree in between.
set_clock_latency 0 [all_clocks]

# Each scan_out is driven straight from its lockup latch, which synthesis
# cannot change. Until the chains are stitched in layout the latch takes
# scan_in, a half-cycle path that the stitched design does not have, and
# left timed it would set the aim of the whole clock.
set_false_path -to [get_ports scan_out*]

# Clock gates come from the RTL and stay as written, also where an enable
# is constant.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The reset synchronizers are the top's only registers with an asynchronous
# clear, and no scan flop has one.
if {$level eq "hrs_top"} {
    unset_dont_use DFFASRHQNx1_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort medium

report_results                > $output_dir/results.txt
report_cell_usage             > $output_dir/cells.txt
report_estimate -path_count 4 > $output_dir/estimate.txt
report_checks -path_count 20  > $output_dir/paths.txt
write_netlist $output_dir/$level.v
