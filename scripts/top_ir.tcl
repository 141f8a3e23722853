# usage: TOP_DB=final.odb SLICE_REPORT=slice/report.json TOP_REPORT=top/report.json CONFIG=signoff/norwood_voq.toml
#        LIMITS=signoff/norwood_voq.limits.toml OUT=top_ir.txt openroad -exit -no_init scripts/top_ir.tcl
# exits 1 unless the top's static drop on each rail stays within the top's limit
package require json

set platform $::env(FLOW_HOME)/platforms/asap7

proc read_json {path} {
    if {![file exists $path]} { error "no file $path" }
    set file [open $path]
    set data [json::json2dict [read $file]]
    close $file
    return $data
}

proc read_text {path} {
    if {![file exists $path]} { error "no file $path" }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# loads: each slice at its own run's power, the top's cells at the rest of
# the top's measured power
set slice_report [read_json $::env(SLICE_REPORT)]
if {![dict exists $slice_report figures power_mw]} { error "$::env(SLICE_REPORT) has no power figure" }
set slice_mw [dict get $slice_report figures power_mw]
set top_report [read_json $::env(TOP_REPORT)]
if {![dict exists $top_report figures power_mw]} { error "$::env(TOP_REPORT) has no power figure" }
set total_mw [dict get $top_report figures power_mw]
set counted ""
foreach note [expr {[dict exists $top_report checks power notes] ? [dict get $top_report checks power notes] : {}}] {
    regexp {^each voq_slice counts with the ([0-9.eE+-]+) mW of its own run} $note -> counted
}
if {$counted eq "" || abs($counted - $slice_mw) > 1e-3 * $slice_mw} {
    error "the top's power in $::env(TOP_REPORT) does not count each slice at the $slice_mw mW of $::env(SLICE_REPORT)"
}

set limits [read_text $::env(LIMITS)]
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit]} { error "no ir_drop_pct in $::env(LIMITS)" }

# bump sites of the core, as the sign-off configuration lists them
set config [read_text $::env(CONFIG)]
set sources [dict create]
foreach net {VDD VSS} {
    set start [string first "sources.$net = \[" $config]
    set end [string first "\n\]" $config $start]
    if {$start < 0 || $end < 0} { error "no sources.$net in $::env(CONFIG)" }
    set body [string range $config $start $end]
    set points [regexp -all -inline {\["(M[0-9])", ([0-9.]+), ([0-9.]+)\]} $body]
    if {![llength $points]} { error "sources.$net in $::env(CONFIG) lists no point" }
    dict set sources $net $points
}

# sheet and cut resistances from the platform's extraction settings, whose
# values per micron are for the layer's minimum width; M8 and M9 are not
# listed there and take M7's sheet, V9 takes V8's cut
set layer_rc [dict create]
proc set_layer_rc {args} {
    global layer_rc
    set name [expr {[dict exists $args -layer] ? [dict get $args -layer] : [dict get $args -via]}]
    dict set layer_rc $name [dict get $args -resistance]
}
proc set_wire_rc {args} {}
source $platform/setRC.tcl

read_db $::env(TOP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$tech getDbUnitsPerMicron])}]

foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] eq "ROUTING"} {
        set source [expr {[dict exists $layer_rc $name] ? $name : "M7"}]
        set width [[$tech findLayer $source] getWidth]
        $layer setResistance [expr {[dict get $layer_rc $source] * 1000.0 * $width / $units}]
    } elseif {[$layer getType] eq "CUT" && [regexp {^V[1-9]$} $name]} {
        set source [expr {[dict exists $layer_rc $name] ? $name : "V8"}]
        $layer setResistance [expr {[dict get $layer_rc $source] * 1000.0}]
    }
}

# the top's cells draw its measured power less the slices', shared out by
# cell area. Timing libraries are not read, because with them loaded the
# solver's drop went wrong by hundreds of millivolts
set cells {}
set slices {}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "voq_slice"} { lappend slices $inst; continue }
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] eq "NONE"} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend cells $inst $cell_area
    set area [expr {$area + $cell_area}]
}
if {[llength $slices] != 8} { error "[llength $slices] slices in $::env(TOP_DB), not 8" }
set cells_mw [expr {$total_mw - 8 * $slice_mw}]
if {$cells_mw <= 0 || $area <= 0} { error "no power left for the top's cells ($cells_mw mW over $area of cell area)" }
set scene [sta::cmd_scene]
foreach {inst cell_area} $cells { psm::set_inst_power $inst $scene [expr {$cells_mw * 1e-3 * $cell_area / $area}] }
foreach inst $slices { psm::set_inst_power $inst $scene [expr {$slice_mw * 1e-3}] }

# The solver joins a macro's supply pin to the grid at the one node of each
# pin shape nearest the instance's centre, so a slice's whole current would
# enter along its centre line. Its M6 pins are given here as well as one
# shape for each pitch of the top's M7 straps, so that the current enters
# at each strap that crosses them, as it does in the slice.
set pitches {}
foreach net {VDD VSS} {
    set xs {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} { lappend xs [$box xMin] }
        }
    }
    set xs [lsort -integer -unique $xs]
    if {[llength $xs] < 2} { error "$net has fewer than two M7 straps" }
    lappend pitches [expr {[lindex $xs 1] - [lindex $xs 0]}]
}
set pitch [tcl::mathfunc::max {*}$pitches]
set master [[ord::get_db] findMaster voq_slice]
set shapes 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        set boxes [lmap box [$mpin getGeometry] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            for {set x $x0} {$x < $x1} {incr x $pitch} {
                odb::dbBox_create $mpin $layer $x $y0 [expr {min($x1, $x + $pitch)}] $y1
                incr shapes
            }
        }
    }
}

# each rail fed at its bump sites on M9, as 1.6 um squares
set volts 0.7
set half [expr {round(0.8 * $units)}]
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
    if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}
set lines [list "slice_mw $slice_mw" "cells_mw $cells_mw" "pitch_um [expr {$pitch / $units}]"]
set status 0
foreach net {VDD VSS} {
    set port [odb::dbBTerm_create [$block findNet $net] top_ir_$net]
    set pin [odb::dbBPin_create $port]
    foreach {match layer x y} [dict get $sources $net] {
        set cx [expr {round($x * $units)}]
        set cy [expr {round($y * $units)}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    }
    $pin setPlacementStatus FIRM
    utl::teeStringBegin
    analyze_power_grid -net $net -voltage_file $::env(OUT).$net.csv
    set report [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop: ([0-9.eE+-]+) V} $report -> drop]} { error "no worst drop for $net" }
    set percent [expr {100.0 * $drop / $volts}]
    lappend lines [format "drop %s %.3f" $net $percent]
    puts [format "%s: %.3f%% (%.1f mV, at most %s%%)" $net $percent [expr {1000 * $drop}] $limit]
    if {$percent > $limit} { set status 1 }
    odb::dbBTerm_destroy $port
}

set file [open $::env(OUT) w]
puts $file [join $lines "\n"]
close $file
puts "top_ir: [expr {$status ? "FAIL" : "pass"}], $shapes pin shapes added at a pitch of [expr {$pitch / $units}] um, cells at $cells_mw mW, slices at $slice_mw mW each"
exit $status
