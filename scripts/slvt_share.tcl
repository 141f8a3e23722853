# usage: SLICE_DB=slice.odb [TOP_DB=top.odb] openroad -exit -no_init scripts/slvt_share.tcl
# exits 1 unless SLVT cells are at most 25% of the cells of the slice, of
# the top and of the whole block; without TOP_DB only the slice is judged,
# and the last line says so

set limit 25.0

# logic cells and SLVT logic cells; taps, fill and decaps (LEF classes
# CORE WELLTAP and CORE SPACER) are left out and counted apart
proc count_cells {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set counts [dict create cells 0 slvt 0 physical 0 physical_slvt 0 blocks {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {![string match CORE* $type]} {
            if {$type eq "BLOCK"} { dict lappend counts blocks [$master getName] }
            continue
        }
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            error "[$master getName] in $path has no threshold flavour in its name"
        }
        set group [expr {$type in {CORE_SPACER CORE_WELLTAP} ? "physical" : "cells"}]
        dict incr counts $group
        if {$flavour eq "SL"} { dict incr counts [expr {$group eq "cells" ? "slvt" : "physical_slvt"}] }
    }
    if {[dict get $counts cells] == 0} { error "$path holds no logic cell" }
    return $counts
}

set failures 0
proc judge {name slvt cells detail} {
    global limit failures
    set share [expr {100.0 * $slvt / $cells}]
    set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "slvt share: %s %-12s %5.2f%% (%d of %d cells, limit %.0f%%)%s" $verdict $name $share $slvt $cells $limit $detail]
}

if {[catch {
    foreach variable {SLICE_DB TOP_DB} {
        if {[info exists ::env($variable)] && ![file isfile $::env($variable)]} { error "no database at $::env($variable)" }
    }
    set slice [count_cells $::env(SLICE_DB)]
    set top {}
    if {[info exists ::env(TOP_DB)]} {
        set top [count_cells $::env(TOP_DB)]
        set copies 0
        foreach name [dict get $top blocks] {
            if {$name eq "voq_slice"} { incr copies }
        }
        if {$copies != 8} { error "$::env(TOP_DB) holds $copies slices, 8 expected" }
    }
} message]} {
    puts "slvt share: FAIL, check did not run: $message"
    exit 1
}

foreach {name counts} [list voq_slice $slice norwood_voq $top] {
    if {$counts eq ""} continue
    judge $name [dict get $counts slvt] [dict get $counts cells] \
        [format ", %d of %d taps, fill and decaps are SLVT, not counted" [dict get $counts physical_slvt] [dict get $counts physical]]
}
if {$top eq ""} {
    puts "slvt share: norwood_voq and the whole block not judged, no TOP_DB given"
} else {
    judge "whole block" [expr {8 * [dict get $slice slvt] + [dict get $top slvt]}] \
        [expr {8 * [dict get $slice cells] + [dict get $top cells]}] ", eight slices and the top"
}
exit [expr {$failures > 0}]
