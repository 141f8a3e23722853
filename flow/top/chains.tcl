source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/top/legalize.tcl
source $::env(PROJECT_ROOT)/flow/supplies.tcl
source $::env(PROJECT_ROOT)/flow/top/slice_pins.tcl

open_stage $build/3_place.odb
check_slice_pins $::env(BLOCK_LEFS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]

# scan flops with their centres, and whether a clock gate drives their clock
proc gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [gated $inst]]
}

# each top segment runs from its scan_in port into chain k of slice 0, whose
# scan input the RTL fed from the port; the slices' chains are joined in the
# RTL already, slice 7 ending on scan_out
set first_slice [find_instance u_slice_0]
set slice_inputs {}
foreach iterm [$first_slice getITerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} { lappend slice_inputs [list $bit $iterm] }
}
set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} { lappend scan_inputs [list $bit $bterm] }
}
set chain_count [llength $scan_inputs]
if {$chain_count == 0 || $chain_count != [llength $slice_inputs]} {
    error "$chain_count scan inputs against [llength $slice_inputs] scan inputs of u_slice_0"
}
set slice_inputs [lsort -integer -index 0 $slice_inputs]

# segment k takes the k-th strip of flops from the west, of equal counts;
# within a strip it runs south through the west half in bands of four rows,
# turning at each band's end, and north again through the east half, so that
# it leaves the strip at the band, near the slices' scan pins. It takes the
# strip's gated flops first and its ungated ones after them: a clock gate
# and its own tree clock a flop later than its region's tree does, so a
# shift from an ungated flop into a gated one missed hold by up to 260 ps,
# and the hold repair ran out of buffers on such steps
proc order_band {flops band_height descending} {
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int([lindex $flop 2] / $band_height)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$descending} { set keys [lreverse $keys] }
    set ordered {}
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $bands $key]]
        if {!$eastward} { set row [lreverse $row] }
        lappend ordered {*}$row
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

set flops [lsort -real -index 1 $flops]
set total [llength $flops]
set band_height 1.08
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $total / $chain_count}]
    set last [expr {($k + 1) * $total / $chain_count - 1}]
    set strip [lrange $flops $first $last]
    set chain {}
    foreach clocking {1 0} {
        set part [lsearch -all -inline -index 3 $strip $clocking]
        set half [expr {[llength $part] / 2}]
        lappend chain {*}[order_band [lrange $part 0 [expr {$half - 1}]] $band_height 1]
        lappend chain {*}[order_band [lrange $part $half end] $band_height 0]
    }
    lappend chains $chain
}

# stitch: the first flop takes the net that fed the slice's scan input,
# each later one the output of the flop before it, and the slice's scan
# input the last flop's output
set report [open $build/reports/3_4_chains.rpt w]
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set slice_input [lindex $slice_inputs $k 1]
    set previous [$slice_input getNet]
    if {$previous eq "NULL"} { error "u_slice_0/scan_in\[$k\] is not connected" }
    $slice_input disconnect

    set length 0.0
    set last_x {}
    foreach flop $chain {
        lassign $flop inst x y
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$last_x ne ""} { set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}] }
        set last_x $x
        set last_y $y
    }
    $slice_input connect $previous

    set head [lindex $chain 0 0]
    set tail [lindex $chain end 0]
    puts $report [format "chain %d: %d top flops, %.0f um between flops, from %s to %s, then u_slice_0 to u_slice_7" \
        $k [llength $chain] $length [$head getName] [$tail getName]]
}
close $report
puts "stitched $total top flops into $chain_count segments"

# the segments' ends cross the band, so their wires get buffers; scan_en is
# released from case analysis meanwhile, since the repair passes over
# constant nets
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
connect_supplies
legalize
check_placement -verbose

finish_stage 3_4_chains
