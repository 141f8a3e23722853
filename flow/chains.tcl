source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/supplies.tcl

open_stage $build/3_place.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]

# scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# chain ports, found by name and counted
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} { lappend scan_inputs [list $bit $bterm] }
    if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} { lappend scan_outputs [list $bit $bterm] }
}
set chain_count [llength $scan_inputs]
if {$chain_count == 0 || $chain_count != [llength $scan_outputs]} {
    error "$chain_count scan inputs against [llength $scan_outputs] scan outputs"
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]
set scan_outputs [lsort -integer -index 0 $scan_outputs]

# chain k takes the k-th strip of flops from the west, of equal counts; within
# a strip the chain runs south through the strip's west half in bands of four
# rows, turning at each band's end, and north again through its east half, so
# that both of its ends lie near the pins on the north edge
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
    set half [expr {[llength $strip] / 2}]
    set west [order_band [lrange $strip 0 [expr {$half - 1}]] $band_height 1]
    set east [order_band [lrange $strip $half end] $band_height 0]
    lappend chains [concat $west $east]
}

# stitch: each scan input takes the output of the flop before it, the first
# takes the chain's scan_in port and the last drives the buffer of its
# scan_out port, in place of the tie that held it
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $build/reports/3_4_chains.rpt w]
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set input_net [[lindex $scan_inputs $k 1] getNet]
    set output_net [[lindex $scan_outputs $k 1] getNet]

    set previous $input_net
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

    set port_buffer {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
    }
    if {$port_buffer eq ""} { error "scan_out\[$k\] has no port buffer" }
    set buffer_input {}
    foreach iterm [$port_buffer getITerms] {
        if {[$iterm isInputSignal]} { set buffer_input $iterm }
    }
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$tie_net ne "NULL"} {
        set loads 0
        set drivers {}
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0} {
            foreach driver $drivers { odb::dbInst_destroy $driver }
            odb::dbNet_destroy $tie_net
        }
    }

    set head [lindex $chain 0 0]
    set tail [lindex $chain end 0]
    puts $report [format "chain %d: %d flops, %.0f um between flops, from %s to %s" \
        $k [llength $chain] $length [$head getName] [$tail getName]]
}
close $report
puts "stitched $total flops into $chain_count chains"

# the scan inputs had no load when the ports were buffered
for {set k 0} {$k < $chain_count} {incr k} {
    insert_buffer -net [[[lindex $scan_inputs $k 1] getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name scan_in_buffer_$k
}

# the port wires of the chains cross the slice, so they get buffers; scan_en
# is released from case analysis meanwhile, since the repair passes over
# constant nets
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
connect_supplies
detailed_placement
check_placement -verbose

finish_stage 3_4_chains
