# usage: LEVEL=voq_slice|norwood_voq CHECK_DB=placed.odb CHECK_STAGE=3_1_global [REV=base|aging]
#        openroad -exit -no_init scripts/check_floorplan.tcl
# exits 1 when a check fails or cannot run

set failures 0
set unjudged {}
set listed {}

proc result {ok name detail} {
    global failures
    if {$ok} {
        set verdict PASS
    } else {
        set verdict FAIL
        incr failures
    }
    puts [format "%-4s %-22s %s" $verdict $name $detail]
}

proc not_judged {name reason} {
    global unjudged
    lappend unjudged $name
    puts [format "%-4s %-22s %s" N/A $name $reason]
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
        }
    }
    return {}
}

proc bterm_base {name} {
    regexp {^([^\[]+)} $name -> base
    return $base
}

proc bit_index {name} {
    if {[regexp {\[([0-9]+)\]$} $name -> index]} { return $index }
    return 0
}

proc limit_top_layer {level} {
    set file [open $::env(PROJECT_ROOT)/signoff/$level.limits.toml]
    set text [read $file]
    close $file
    if {![regexp {top_layer\s*=\s*"(M[0-9])"} $text -> layer]} { error "no top_layer in signoff/$level.limits.toml" }
    return $layer
}

proc flow_top_layer {level} {
    set file [open $::env(PROJECT_ROOT)/flow/common.tcl]
    set text [read $file]
    close $file
    if {![regexp {set top_layer \[dict get \{([^\}]*)\}} $text -> layers]} { error "no top_layer in flow/common.tcl" }
    return [dict get $layers $level]
}

proc pending_row {key} {
    set file [open $::env(PROJECT_ROOT)/signoff/pending]
    set text [read $file]
    close $file
    return [regexp -line "^$key\[ \t\]" $text]
}

proc layer_number {name} {
    if {![regexp {^M([0-9])$} $name -> number]} { return 0 }
    return $number
}

# the slice

proc check_slice {block} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set width [um [$die dx]]
    set height [um [$die dy]]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

    # utilization: cells, taps and macros over the core, with room left for
    # the aging revision's 2,000 cells under the 55% target; fill and decaps
    # (LEF class CORE SPACER) are left out, so a routed slice reads as placed
    set revision [expr {[info exists ::env(REV)] ? $::env(REV) : "base"}]
    set limit [dict get {base 52.0 aging 55.0} $revision]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {100.0 * $used / $core_area}]
    set detail [format "%.1f%% of %.0f um2 (at most %.0f%% in revision %s)" $utilization $core_area $limit $revision]

    # a miss listed in signoff/pending under REV_utilization is open, not
    # failed, and the row must go once the target is met
    set row_listed [pending_row ${revision}_utilization]
    if {!$row_listed} {
        result [expr {$utilization <= $limit}] utilization $detail
    } elseif {$utilization <= $limit} {
        result 0 utilization "$detail, met, so the row ${revision}_utilization in signoff/pending must be removed"
    } else {
        lappend ::listed utilization
        puts [format "%-4s %-22s %s" OPEN utilization "$detail, listed under ${revision}_utilization in signoff/pending"]
    }

    # macros
    set banks {}
    set regfiles {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            fakeram_256x128 { lappend banks $inst }
            fakeregfile_128x64 { lappend regfiles $inst }
        }
    }
    result [expr {[llength $banks] == 4 && [llength $regfiles] == 3}] macro_count "[llength $banks] banks, [llength $regfiles] regfiles"

    set bank_edges {}
    set core_bottom [um [$core yMin]]
    set bank_detail {}
    set ok 1
    foreach index {0 1 2 3} orientation {MY MY R0 R0} {
        set found {}
        foreach inst $banks {
            if {[regexp {bank(?:_|\\?\[)([0-9]+)} [$inst getName] -> number] && $number == $index} { set found $inst }
        }
        if {$found eq ""} { set ok 0; lappend bank_detail "u_bank_$index missing"; continue }
        set box [$found getBBox]
        lappend bank_edges [list [um [$box xMin]] [um [$box xMax]]]
        if {[$found getOrient] ne $orientation} { set ok 0 }
        if {abs([um [$box yMin]] - $core_bottom) > 0.1} { set ok 0 }
        lappend bank_detail "u_bank_$index [$found getOrient] at [format %.2f [um [$box xMin]]]"
    }
    result $ok bank_placement [join $bank_detail ", "]

    if {[llength $bank_edges] == 4} {
        set channel_a [expr {[lindex $bank_edges 1 0] - [lindex $bank_edges 0 1]}]
        set channel_b [expr {[lindex $bank_edges 3 0] - [lindex $bank_edges 2 1]}]
        result [expr {abs($channel_a - 30) <= 3 && abs($channel_b - 30) <= 3}] bank_channels [format "%.2f and %.2f um (about 30)" $channel_a $channel_b]
    }

    set ok 1
    set detail {}
    set west_bank_pair_right [expr {[llength $bank_edges] == 4 ? [lindex $bank_edges 1 1] : 0}]
    foreach {name orientation} {u_open_lo MY u_open_hi R0 u_state MY} {
        set found {}
        foreach inst $regfiles { if {[string match *${name}.* [$inst getName]]} { set found $inst } }
        if {$found eq ""} { set ok 0; lappend detail "$name missing"; continue }
        set box [$found getBBox]
        if {[$found getOrient] ne $orientation} { set ok 0 }
        # north-west of the banks: above the bank row, within the west pair
        if {[um [$box yMin]] < 84.0 + $core_bottom || [um [$box xMax]] > $west_bank_pair_right} { set ok 0 }
        lappend detail "$name [$found getOrient]"
    }
    result $ok regfile_placement [join $detail ", "]

    # pins: all on the north edge on M5, enqueue, configuration and epoch in
    # the west half, grants in the middle, requests in the east half
    set ok 1
    set misplaced {}
    set centre [expr {$width / 2}]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        set box [pin_box $bterm]
        if {$box eq ""} { set ok 0; lappend misplaced "[$bterm getName] unplaced"; continue }
        lassign $box x0 y0 x1 y1 layer
        set x [expr {($x0 + $x1) / 2}]
        set base [bterm_base [$bterm getName]]
        set good [expr {$layer eq "M5" && abs($y1 - $height) < 0.01}]
        switch -glob $base {
            enq_* - cfg_* - epoch - rst_n - scan_en - scan_in { set good [expr {$good && $x < $centre - 5}] }
            gnt_* - clk { set good [expr {$good && abs($x - $centre) <= 0.1 * $width}] }
            req_* - scan_out { set good [expr {$good && $x > $centre + 5}] }
            default { set good 0 }
        }
        if {!$good} { set ok 0; lappend misplaced "[$bterm getName] $layer [format %.2f $x]" }
    }
    result $ok pin_sides "$count signal pins on the north edge, M5[expr {$ok ? {} : [concat ": " [lrange $misplaced 0 9]]}]"

    set ok 1
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        set box [pin_box $bterm]
        if {$box eq "" || [lindex $box 4] ne "M6"} { set ok 0 }
    }
    result $ok supply_pins "VDD and VSS pins on M6"
}

# the top

proc check_top {block} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set width [um [$die dx]]
    set height [um [$die dy]]
    result [expr {abs($width / $height - 2.0) < 0.1}] aspect [format "%.2f by %.2f um, %.2f:1" $width $height [expr {$width / $height}]]

    # keep-out: 40 by 40, centred a third of the way along the north edge,
    # its north side 60 um below that edge, blocking placement and M1 to M7
    set centre_x [expr {$width / 3}]
    set want [list [expr {$centre_x - 20}] [expr {$height - 100}] [expr {$centre_x + 20}] [expr {$height - 60}]]
    set found 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set have [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        set close 1
        foreach a $have b $want { if {abs($a - $b) > 0.3} { set close 0 } }
        if {$close && ![$blockage isSoft]} { set found 1 }
    }
    result $found keepout_placement "hard placement blockage at [format {%.1f %.1f %.1f %.1f} {*}$want]"

    set layers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set have [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        set close 1
        foreach a $have b $want { if {abs($a - $b) > 0.3} { set close 0 } }
        if {$close} { lappend layers [[$box getTechLayer] getName] }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} { if {$layer ni $layers} { lappend missing $layer } }
    result [expr {![llength $missing]}] keepout_routing "routing blockage on [lsort $layers][expr {[llength $missing] ? " (missing $missing)" : ""}]"

    set intruders 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[um [$box xMax]] > [lindex $want 0] && [um [$box xMin]] < [lindex $want 2] &&
            [um [$box yMax]] > [lindex $want 1] && [um [$box yMin]] < [lindex $want 3]} { incr intruders }
    }
    result [expr {$intruders == 0}] keepout_empty "$intruders instances inside"

    # slices: two rows of four below the 112 um band, all R0, channels of at
    # most 12 um between them and at the die edges
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "voq_slice"} { lappend slices $inst }
    }
    result [expr {[llength $slices] == 8}] slice_count "[llength $slices] slices"
    set ok 1
    set detail {}
    set boxes {}
    foreach index {0 1 2 3 4 5 6 7} {
        set found {}
        foreach inst $slices { if {[$inst getName] eq "u_slice_$index"} { set found $inst } }
        if {$found eq ""} { set ok 0; lappend detail "u_slice_$index missing"; continue }
        if {[$found getOrient] ne "R0"} { set ok 0; lappend detail "u_slice_$index [$found getOrient]" }
        set box [$found getBBox]
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    result $ok slice_orientation "all R0[expr {$ok ? {} : [concat : $detail]}]"

    if {[llength $boxes] == 8} {
        set channels {}
        set upper [lrange $boxes 0 3]
        set lower [lrange $boxes 4 7]
        lappend channels [lindex $upper 0 0] [expr {$width - [lindex $upper 3 2]}]
        lappend channels [lindex $lower 0 0] [expr {$width - [lindex $lower 3 2]}]
        foreach row [list $upper $lower] {
            foreach a [lrange $row 0 2] b [lrange $row 1 3] { lappend channels [expr {[lindex $b 0] - [lindex $a 2]}] }
        }
        lappend channels [expr {[lindex $upper 0 1] - [lindex $lower 0 3]}] [lindex $lower 0 1]
        set band [expr {$height - [lindex $upper 0 3]}]
        set widest [tcl::mathfunc::max {*}$channels]
        set narrowest [tcl::mathfunc::min {*}$channels]
        result [expr {$widest <= 12.0 && $narrowest >= 10.0}] channels [format "%.2f to %.2f um" $narrowest $widest]
        result [expr {abs($band - 112) <= 0.5}] band [format "%.2f um deep" $band]
        set aligned 1
        foreach row [list $upper $lower] {
            foreach box $row { if {abs([lindex $box 1] - [lindex $row 0 1]) > 0.001} { set aligned 0 } }
        }
        result $aligned slice_rows "two rows of four, slices 0 to 3 above 4 to 7"
    }

    # pins
    set band_bottom [expr {$height - 112.0}]
    set ok 1
    set misplaced {}
    set lanes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [pin_box $bterm]
        set name [$bterm getName]
        if {$box eq ""} { set ok 0; lappend misplaced "$name unplaced"; continue }
        lassign $box x0 y0 x1 y1 layer
        set base [bterm_base $name]
        switch -glob $base {
            enq_* - rst_n - scan_* { set good [expr {$x0 < 0.01 && $y0 >= $band_bottom && $layer in {M4 M6}}] }
            req_* {
                set good [expr {abs($x1 - $width) < 0.01 && $y0 >= $band_bottom && $layer in {M4 M6}}]
                set y [expr {($y0 + $y1) / 2}]
                set pitch [expr {$layer eq "M4" ? 0.144 : 0.192}]
                set offset [expr {$layer eq "M4" ? 0.012 : 0.016}]
                set steps [expr {($y - $offset) / $pitch}]
                if {abs($steps - round($steps)) > 0.01} { set good 0 }
                set bit [bit_index $name]
                set lane [expr {$base eq "req_data" ? $bit / 144 : $bit}]
                set order [expr {$base eq "req_data" ? 2 + $bit % 144 : ($base eq "req_valid" ? 0 : 1)}]
                lappend lanes [list $lane $order $y $name]
            }
            gnt_* - clk { set good [expr {$y0 < 0.01 && $layer in {M5 M7}}] }
            default { set good 0 }
        }
        if {!$good} { set ok 0; lappend misplaced "$name $layer [format {%.2f %.2f} $x0 $y0]" }
    }
    result $ok pin_sides "[expr {$ok ? {every pin on its edge and layer} : [lrange $misplaced 0 9]}]"

    # requests in lane order from the north, every third track of M4 and M6
    set ordered [lsort -command {apply {{a b} {
        set key [expr {[lindex $a 0] - [lindex $b 0]}]
        if {$key == 0} { set key [expr {[lindex $a 1] - [lindex $b 1]}] }
        return $key
    }}} $lanes]
    set in_order 1
    set previous 1e9
    foreach entry $ordered {
        if {[lindex $entry 2] >= $previous} { set in_order 0 }
        set previous [lindex $entry 2]
    }
    result [expr {$in_order && [llength $lanes] == 1168}] request_order "[llength $lanes] request pins, lane 0 northmost, on every third track"
}

# what drives a net of a chain, through buffers and inverters: a scan flop,
# a slice's pin, an input port, or what stops the trace
proc chain_driver {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        if {$net eq "NULL"} { return {nothing {}} }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers $iterm }
        }
        if {![llength $drivers]} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
            }
            return [list undriven [$net getName]]
        }
        if {[llength $drivers] > 1} { return [list "several drivers on" [$net getName]] }
        set inst [[lindex $drivers 0] getInst]
        set master [$inst getMaster]
        if {[string match SDF* [$master getName]]} { return [list flop $inst] }
        if {[$master isBlock]} { return [list block [lindex $drivers 0]] }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1 || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
            return [list "the cell" "[$inst getName] ([$master getName])"]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list "a loop at" [$net getName]]
}

# each chain traced back from scan_out[k] to scan_in[k]; in the top, top
# chain k runs through the top's segment k and then chain k of slices 0 to 7
proc check_chains {block level scan_flops} {
    set count 0
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} { incr count }
    }
    set on_chain [dict create]
    set lengths {}
    set problems {}
    for {set k 0} {$k < 8} {incr k} {
        set port [$block findBTerm "scan_out\[$k\]"]
        if {$port eq "NULL" || [$block findBTerm "scan_in\[$k\]"] eq "NULL"} {
            lappend problems "no port scan_in\[$k\] or scan_out\[$k\]"
            continue
        }
        set net [$port getNet]
        set at "scan_out\[$k\]"
        set flops 0
        set slices {}
        while 1 {
            lassign [chain_driver $net] kind object
            if {$kind eq "flop"} {
                if {[dict exists $on_chain $object]} {
                    lappend problems "chain $k meets [$object getName] again at $at"
                    break
                }
                dict set on_chain $object $k
                incr flops
                set at "[$object getName]/SI"
                set net [[$object findITerm SI] getNet]
            } elseif {$kind eq "block" && [[$object getMTerm] getName] eq "scan_out\[$k\]"} {
                set inst [$object getInst]
                lappend slices [$inst getName]
                set at "[$inst getName]/scan_in\[$k\]"
                set net [[$inst findITerm "scan_in\[$k\]"] getNet]
            } elseif {$kind eq "port" && $object eq "scan_in\[$k\]"} {
                break
            } else {
                if {$kind eq "block"} { set object "[[$object getInst] getName]/[[$object getMTerm] getName]" }
                if {$kind eq "flop"} { set object [$object getName] }
                lappend problems "chain $k broken at $at, driven by [string trim "$kind $object"]"
                break
            }
        }
        set expected [expr {$level eq "norwood_voq" ? {u_slice_7 u_slice_6 u_slice_5 u_slice_4 u_slice_3 u_slice_2 u_slice_1 u_slice_0} : {}}]
        if {$slices ne $expected && ![string match "chain $k *" [lindex $problems end]]} {
            lappend problems "chain $k passes the slices [lreverse $slices]"
        }
        lappend lengths $flops
    }
    set off 0
    foreach inst $scan_flops {
        if {![dict exists $on_chain $inst]} {
            if {!$off} { set first [$inst getName] }
            incr off
        }
    }
    if {$off} { lappend problems "$off of [llength $scan_flops] scan flops on no chain, $first among them" }
    if {$count != 8} { lappend problems "$count scan inputs rather than 8" }
    set through [expr {$level eq "norwood_voq" ? " and slices 0 to 7" : ""}]
    if {[llength $problems]} {
        set count [llength $problems]
        result 0 scan_chains "$count [expr {$count == 1 ? {fault} : {faults}}]: [join [lrange $problems 0 4] {; }]"
    } else {
        result 1 scan_chains [format "8 chains from scan_in\[k\] through %s to %s flops%s to scan_out\[k\], all %d scan flops on a chain" \
            [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $through [llength $scan_flops]]
    }
}

# both levels

proc check_common {block level} {
    # outline: a rectangular die with the rows' box inside it
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set inside [expr {[$core xMin] >= [$die xMin] && [$core yMin] >= [$die yMin] && [$core xMax] <= [$die xMax] && [$core yMax] <= [$die yMax]}]
    result [expr {[[$block getDieAreaPolygon] isRect] && $inside}] outline \
        [format "die %.3f by %.3f um, core %.3f by %.3f um at %.3f %.3f" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]

    # macros legal: placed and fixed, inside the core, on the grid, apart
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set core [$block getCoreArea]
    set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
    set problems {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$inst getName] [$inst getPlacementStatus]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "[$inst getName] outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend problems "[$inst getName] off the grid" }
    }
    foreach a $macros {
        foreach b $macros {
            if {[string compare [$a getName] [$b getName]] >= 0} continue
            set p [$a getBBox]
            set q [$b getBBox]
            if {[$p xMax] > [$q xMin] && [$q xMax] > [$p xMin] && [$p yMax] > [$q yMin] && [$q yMax] > [$p yMin]} {
                lappend problems "[$a getName] overlaps [$b getName]"
            }
        }
    }
    result [expr {![llength $problems]}] macros_legal "[llength $macros] macros[expr {[llength $problems] ? ": [lrange $problems 0 5]" : ""}]"

    # supplies: every instance's supply pins on VDD and VSS
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} { incr unconnected }
        }
    }
    result [expr {$unconnected == 0}] supplies "$unconnected supply pins off VDD or VSS"

    # routing layers: the flow's setting and every signal pin within the limit
    set limit [limit_top_layer $level]
    set top_layer [flow_top_layer $level]
    set above {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [pin_box $bterm]
        if {$box ne "" && [layer_number [lindex $box 4]] > [layer_number $limit]} { lappend above [$bterm getName] }
    }
    set decoder [odb::dbWireDecoder]
    set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in $paths && [layer_number [[$decoder getLayer] getName]] > [layer_number $limit]} {
                lappend above [$net getName]
                break
            }
        }
    }
    result [expr {$top_layer eq $limit && ![llength $above]}] routing_layers "flow routes to $top_layer, limit $limit, [llength $above] signal objects above it"

    # scan: every flop a scan flop except the reset synchronisers' stages,
    # its enable reaching the scan_en port
    set plain {}
    set scan_flops {}
    set enable_off 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            lappend scan_flops $inst
            if {[[$inst findITerm SE] getNet] eq "NULL"} { incr enable_off }
        } elseif {[string match *DFF* $master] && ![string match *reset_sync* [$inst getName]]} {
            lappend plain [$inst getName]
        }
    }
    result [expr {![llength $plain] && !$enable_off}] scan_flops "[llength $scan_flops] scan flops, [llength $plain] plain flops outside the reset synchronisers, $enable_off scan enables open"

    # the chains are stitched by location after placement, so a database of
    # an earlier stage holds none yet
    global stage stages
    if {[lsearch -exact $stages $stage] < [lsearch -exact $stages 3_4_chains]} {
        not_judged scan_chains "not judged at stage $stage: the chains are stitched by location at stage 3_4_chains, after placement"
    } else {
        check_chains $block $level $scan_flops
    }
}

set stages {2_floorplan 2_1_scan 2_2_power 3_1_global 3_place 3_4_chains 4_1_tree 4_cts 5_1_grt 5_2_route 5_3_eco_grt 5_3_eco final}

if {[catch {
    set level $::env(LEVEL)
    if {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ni $stages} {
        error "CHECK_STAGE names no stage of the flow ([join $stages {, }])"
    }
    set stage $::env(CHECK_STAGE)
    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]
    puts "floorplan check of $level at stage $stage in $::env(CHECK_DB)"
    switch $level {
        voq_slice { check_slice $block }
        norwood_voq { check_top $block }
        default { error "unknown level $level" }
    }
    check_common $block $level
} message]} {
    puts "FAIL check did not run: $message"
    exit 1
}
if {$failures} {
    puts "$failures checks failed"
    exit 1
}
set summary "all checks passed"
if {[llength $unjudged]} {
    set summary "all judged checks passed, [join $unjudged {, }] not judged at stage $stage"
}
if {[llength $listed]} {
    append summary ", [join $listed {, }] open and listed in signoff/pending"
}
puts $summary
exit 0
