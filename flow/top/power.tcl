source $::env(PROJECT_ROOT)/flow/common.tcl

open_stage $build/2_1_scan.odb
set block [ord::get_db_block]

# registers that serve pins across the die are placed by hand beside those
# pins, where the placer would draw them toward their far inputs; each takes
# the free site nearest its target and is held there
set occupied [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} name
    dict set registers $name $inst
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]

proc register {name} {
    global registers
    if {![dict exists $registers $name]} { error "no register $name" }
    return [dict get $registers $name]
}

proc place_beside {inst x y {gap 0}} {
    global occupied rows
    set width [[$inst getMaster] getWidth]
    set nearest 0
    foreach entry $rows {
        if {[lindex $entry 0] > $y} break
        incr nearest
    }
    for {set ring 0} {$ring < 200} {incr ring} {
        foreach index [list [expr {$nearest - $ring - 1}] [expr {$nearest + $ring}]] {
            if {$index < 0 || $index >= [llength $rows]} continue
            lassign [lindex $rows $index] row_y row
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
            set spans [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
            for {set step 0} {$step < 400} {incr step} {
                set left [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
                set right [expr {$left + $width}]
                if {$left < [$box xMin] || $right > [$box xMax]} continue
                set free 1
                foreach span $spans {
                    if {$left < [lindex $span 1] + $gap && $right + $gap > [lindex $span 0]} { set free 0; break }
                }
                if {!$free} continue
                $inst setOrient [$row getOrient]
                $inst setLocation $left $row_y
                $inst setPlacementStatus FIRM
                dict lappend occupied $row_y [list $left $right]
                return
            }
        }
    }
    error "no free site near $x $y for [$inst getName]"
}

# a port's register, inside the core beside its pin
set core [$block getCoreArea]
set inset [expr {3 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

proc place_at_port {inst port {gap 0}} {
    global block core inset
    set box [[$block findBTerm $port] getBBox]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, [$box xCenter]))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, [$box yCenter]))}]
    place_beside $inst $x $y $gap
}

for {set n 0} {$n < 8} {incr n} {
    set lane [expr {$n == 0 ? "u_req_retime_0" : "g_lane\[$n\].u_req_retime"}]
    set skid [expr {$n == 0 ? "u_enq_skid_0" : "g_stream\[$n\].u_enq_skid"}]
    place_at_port [register $skid.ready] enq_ready\[$n\]
    place_at_port [register $lane.lane_main_valid] req_valid\[$n\]
    place_at_port [register $lane.credit_return] req_ready\[$n\]
    # the output registers stand a flop's width apart, so that their load
    # muxes and the pins' wires find room between them; the two entries
    # behind each are left to the placer, since with them beside the pins as
    # well the last 20 um of the band held about 32,800 of the global
    # router's overflow. The drop flags of revision base are tied low and
    # have no register
    set width [expr {$n == 0 ? 133 : 132}]
    for {set bit 0} {$bit < $width} {incr bit} {
        if {$bit >= 127 && $bit <= 130} continue
        set inst [register $lane.lane_main_data\[$bit\]]
        place_at_port $inst req_data\[[expr {144 * $n + $bit}]\] [[$inst getMaster] getWidth]
    }
}
foreach g {0 1} {
    place_at_port [register u_gnt_decode.ready\[$g\]] gnt_ready\[$g\]
}

# the grant decoder's pin side beside the middle of the grant pins, a
# flop's width apart. A grant has 441 ps to reach these registers, and the
# fit that it selects among is formed from the counts. Left to the placer,
# they followed the queues into the band, and the path from the grant pins
# to ready ran there and back
set names {}
foreach g {0 1} {
    lappend names u_gnt_decode.push\[$g\] u_gnt_decode.pin_valid\[$g\]
}
lappend names u_gnt_decode.stream_1_older
for {set s 0} {$s < 8} {incr s} {
    for {set bit 0} {$bit < 3} {incr bit} { lappend names u_gnt_decode.g_slice\[$s\].count\[$bit\] }
}
foreach g {0 1} {
    for {set bit 0} {$bit < 9} {incr bit} { lappend names u_gnt_decode.g_pin\[$g\].grant\[$bit\] }
    for {set bit 0} {$bit < 8} {incr bit} { lappend names u_gnt_decode.g_pin\[$g\].slice_onehot\[$bit\] }
}
set xs {}
foreach bterm [$block getBTerms] {
    if {[string match {gnt_*} [$bterm getName]]} { lappend xs [[$bterm getBBox] xCenter] }
}
set grant_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set grant_y [expr {[$core yMin] + $inset}]
foreach name $names {
    set inst [register $name]
    place_beside $inst $grant_x $grant_y [[$inst getMaster] getWidth]
}

# the synchronisers that gate each edge's ready or valid outputs, beside
# the middle of those outputs' pins
foreach {edge ports} {west enq_ready south gnt_ready east req_valid} {
    set xs {}
    set ys {}
    foreach bterm [$block getBTerms] {
        if {![string match "$ports\\\[*" [$bterm getName]]} continue
        lappend xs [[$bterm getBBox] xCenter]
        lappend ys [[$bterm getBBox] yCenter]
    }
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, [tcl::mathop::+ {*}$xs] / [llength $xs]))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, [tcl::mathop::+ {*}$ys] / [llength $ys]))}]
    for {set stage 0} {$stage < 4} {incr stage} {
        place_beside [register "u_reset_sync_$edge.shift_n\[$stage\]"] $x $y
    }
}

# grant column registers at their slice's grant pins, which leave them
# little of the cycle
for {set s 0} {$s < 8} {incr s} {
    set slice [find_instance u_slice_$s]
    set top [[$slice getBBox] yMax]
    for {set bit 0} {$bit < 9} {incr bit} {
        set pin [[$slice findITerm gnt_data\[$bit\]] getBBox]
        place_beside [register g_column\[$s\].gnt_register\[$bit\]] [$pin xCenter] $top
    }
    set pin [[$slice findITerm gnt_valid] getBBox]
    foreach name [list slice_gnt_valid\[$s\] g_column\[$s\].gnt_skid_valid g_column\[$s\].gnt_ready_to_queue] {
        place_beside [register $name] [$pin xCenter] $top
    }
}

# each slice's grant queue beside its column's grant registers: left to
# the placer, the eight queues gathered where the middle channels cross,
# between the pin side and the columns, and the global router found no
# room there for the wires and repeaters that met them
for {set s 0} {$s < 8} {incr s} {
    set slice [find_instance u_slice_$s]
    set top [[$slice getBBox] yMax]
    set pin [[$slice findITerm gnt_valid] getBBox]
    set queue u_gnt_decode.g_slice\[$s\]
    set names [list $queue.u_gate.u_icg $queue.returned]
    foreach name [lsort -dictionary [dict keys $registers]] {
        if {[string first "$queue.entr" $name] == 0} { lappend names $name }
    }
    foreach name $names {
        place_beside [register $name] [$pin xCenter] $top
    }
}

# request column registers at their slice's request pins: left to the
# placer, the column skid and send registers gathered at the east end beside
# the pins' registers, and the registers of one clock gate lay up to 260 um
# apart, so that the tree builder cloned the gate
for {set s 0} {$s < 8} {incr s} {
    set slice [find_instance u_slice_$s]
    set top [[$slice getBBox] yMax]
    set lane [expr {$s == 0 ? "u_req_retime_0" : "g_lane\[$s\].u_req_retime"}]
    set width [expr {$s == 0 ? 133 : 132}]
    for {set bit 0} {$bit < $width} {incr bit} {
        if {$bit >= 127 && $bit <= 130} continue
        set pin [[$slice findITerm req_data\[[expr {min($bit, 131)}]\]] getBBox]
        foreach name [list $lane.column_skid_data\[$bit\] $lane.send_data\[$bit\]] {
            set inst [register $name]
            place_beside $inst [$pin xCenter] $top [[$inst getMaster] getWidth]
        }
    }
}

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5/M6 straps in the band and channels as in the slice, M7 straps
# across the whole die, and M8/M9 up to the bumps, whose sites repeat every
# 50 um for each supply
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 12.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# cut pitches keep the via arrays above M6 to the spacing that the rules ask
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices, joined from the M7 straps to their M6 pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells voq_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# the top has no supply pins, since the core feeds it at its bumps on M9
foreach net {VDD VSS} {
    if {![check_power_grid -net $net -dont_require_terminals]} { error "$net is not connected throughout" }
}
finish_stage 2_2_power
