# capacity held back on each layer for the detailed router; M4 carries the
# bank pins and overflowed beside them first, so it keeps more. M5 and M6
# are the only layers over the banks, where the outer banks' nets cross the
# inner banks, and they overflowed there with a quarter held back
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15

# another net's wire that ends on the M4 track beside a macro pin breaks
# the end-of-line keep-out at the pin's corner, and the router left two such
# ends at the state macro, so the tracks beside each pin are blocked from
# 0.1 um inside the macro's edge to 0.2 um outside it; later stages source
# these settings again, and a block is made only once
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set pitch [$m4 getPitch]
set half_width [expr {[$m4 getWidth] / 2}]
set inside [expr {round(0.1 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set outside [expr {round(0.2 * [[ord::get_db_tech] getDbUnitsPerMicron])}]

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}

set guards 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    set pin_tracks {}
    set edge_pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMax] == [$outline xMax]} {
            set x1 [expr {[$box xMin] - $inside}]
            set x2 [expr {[$outline xMax] + $outside}]
        } elseif {[$box xMin] == [$outline xMin]} {
            set x1 [expr {[$outline xMin] - $outside}]
            set x2 [expr {[$box xMax] + $inside}]
        } else {
            continue
        }
        dict set pin_tracks $centre 1
        lappend edge_pins [list $centre $x1 $x2]
    }
    foreach pin $edge_pins {
        lassign $pin centre x1 x2
        foreach track [list [expr {$centre - $pitch}] [expr {$centre + $pitch}]] {
            if {[dict exists $pin_tracks $track]} continue
            set box [list $x1 [expr {$track - $half_width}] $x2 [expr {$track + $half_width}]]
            if {[dict exists $blocked $box]} continue
            odb::dbObstruction_create $block $m4 {*}$box
            dict set blocked $box 1
            incr guards
        }
    }
}
puts "$guards M4 blocks beside macro pins"
