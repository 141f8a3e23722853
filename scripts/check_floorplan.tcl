# usage: LEVEL=voq_slice|norwood_voq CHECK_DB=placed.odb [REV=base|aging] openroad -exit -no_init scripts/check_floorplan.tcl
# exits 1 when a check fails or cannot run

# a miss listed in signoff/pending as floorplan_NAME stays open and is
# printed as such, without failing the run
set failures 0
set listed {}
if {[file exists $::env(PROJECT_ROOT)/signoff/pending]} {
    set file [open $::env(PROJECT_ROOT)/signoff/pending]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(floorplan_[a-z_]+)\s} $line -> key]} { lappend listed $key }
    }
    close $file
}

proc result {ok name detail} {
    global failures listed
    if {$ok} {
        set verdict PASS
    } elseif {"floorplan_$name" in $listed} {
        set verdict OPEN
    } else {
        set verdict FAIL
        incr failures
    }
    puts [format "%-4s %-22s %s" $verdict $name $detail]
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
    result [expr {$utilization <= $limit}] utilization [format "%.1f%% of %.0f um2 (at most %.0f%% in revision %s)" $utilization $core_area $limit $revision]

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
    foreach index {0 1 2 3} orientation {MY R0 MY R0} {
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

# the flop or port behind a scan input, through buffers and inverters; a flop
# whose scan input takes its own output is not on a chain yet
proc scan_source {inst} {
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return port }
        set source [$driver getInst]
        set inputs {}
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[string match SDFH* [[$source getMaster] getName]] || [llength $inputs] != 1} { return $source }
        set net [[lindex $inputs 0] getNet]
    }
    return unknown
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

    # scan: every flop a scan flop except the reset synchroniser, its enable
    # reaching the scan_en port
    set plain {}
    set scan 0
    set enable_off 0
    set stitched 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            incr scan
            set se [[$inst findITerm SE] getNet]
            if {$se eq "NULL"} { incr enable_off }
            if {[scan_source $inst] ne $inst} { incr stitched }
        } elseif {[string match DFF* $master] && ![string match *reset_sync* [$inst getName]]} {
            lappend plain [$inst getName]
        }
    }
    result [expr {![llength $plain] && !$enable_off}] scan_flops "$scan scan flops, [llength $plain] plain flops outside the reset synchroniser, $enable_off scan enables open"
    if {$stitched == 0} {
        result 0 scan_chains "no chain stitched yet: 0 of $scan scan inputs fed by another flop or a port"
    } else {
        result [expr {$stitched == $scan}] scan_chains "$stitched of $scan scan inputs fed by another flop or a port"
    }
}

if {[catch {
    set level $::env(LEVEL)
    read_db $::env(CHECK_DB)
    set block [ord::get_db_block]
    puts "floorplan check of $level in $::env(CHECK_DB)"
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
puts "all checks passed"
exit 0
