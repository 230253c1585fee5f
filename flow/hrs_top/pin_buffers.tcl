# ============================================================================
# pin_buffers.tcl : one buffer at every slice signal pin
# ============================================================================
# The slice is closed at a boundary model in which every signal pin meets
# one top buffer within a few microns (specification, section 7.3). Each
# pin therefore gets its own buffer on the spine side of the pin, and the
# short net between them is kept from repair. An input's BUFx4 is the
# model's driving cell and is kept from sizing. An output's BUFx12f drives
# the top's long wire and is left to repair: kept at that size, it drew
# 15,000 more repair buffers at global route and missed setup by 151 ps
# (R55). Flat timing fails a pin whose buffer leaves the model. scan_out
# has its hop buffer already and clk its H-tree tap.
set block         [ord::get_db_block]
set output_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set input_master  [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set dbu           [[ord::get_db_tech] getDbUnitsPerMicron]

set added    0
set per_slice {}
foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "hrs_slice"} {
        continue
    }
    set slice_box [$slice getBBox]
    set slice_mid [expr {([$slice_box yMin] + [$slice_box yMax]) / 2}]
    set count 0
    foreach iterm [$slice getITerms] {
        set mterm [$iterm getMTerm]
        set pin   [$mterm getName]
        if {[$mterm getSigType] ne "SIGNAL" || $pin eq "clk" || [string match scan_out* $pin]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "pin_buffers.tcl: [$slice getName]/$pin is not connected"
        }

        # The slice pin keeps only the new net and the buffer. The scan
        # enable tree's leaf nets are dont_touch, so that mark is lifted for
        # the edit and put back.
        set stem [string trimright [regsub -all {[\[\]]} $pin _] _]
        set name [string map {. _} [$slice getName]]_${stem}_pin
        set output [expr {[$mterm getIoType] eq "OUTPUT"}]
        set inst [odb::dbInst_create $block [expr {$output ? $output_master : $input_master}] $name]
        set wire [odb::dbNet_create $block ${name}_net]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $iterm connect $wire
        if {$output} {
            [$inst findITerm A] connect $wire
            [$inst findITerm Y] connect $net
        } else {
            [$inst findITerm Y] connect $wire
            [$inst findITerm A] connect $net
        }
        $net setDoNotTouch $kept

        # Spine side of the pin, which is on the slice's spine edge. Six
        # depths in turn spread the buffers of neighbouring pins, whose
        # pins and wires would crowd a single row along the edge.
        set pin_box [$iterm getBBox]
        set depth [expr {round((2.6 + ($count % 6) * 1.08) * $dbu)}]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {[$pin_box yMin] < $slice_mid ? [$slice_box yMin] - $depth - $dbu : [$slice_box yMax] + $depth}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set_dont_touch [get_nets ${name}_net]
        if {!$output} {
            set_dont_touch [get_cells $name]
        }
        incr count
    }
    lappend per_slice $count
    incr added $count
}

if {[llength $per_slice] != 8 || [llength [lsort -unique $per_slice]] != 1} {
    error "pin_buffers.tcl: buffers per slice differ or slices are missing: $per_slice"
}
global_connect
utl::info FLW 923 "Pin buffers: $added at the slices' signal pins, [lindex $per_slice 0] a slice"
