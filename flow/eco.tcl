source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/supplies.tcl
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/hold.tcl

open_corners $build/5_2_route.odb
constrain_built_tree
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
source $::env(ROUTE_SETTINGS)
set block [ord::get_db_block]

# parasitics extracted from the routed wires in a session of their own,
# since extraction drops the router's patches from the database
read_spef -corner SS $build/5_2_route.spef
read_spef -corner FF $build/5_2_route.spef
report_stage 5_3_eco_before

# each net's pins and their cells' places, to find the nets that the edits
# change; a change of threshold keeps the footprint (flow/hold.tcl) and the routes
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] \
                [footprint [[$inst getMaster] getName]]]
        }
        foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

set pins_before [net_pins]
set footprints_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set footprints_before [$inst getName] [footprint [[$inst getMaster] getName]]
        dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
    }
}
# slew and capacitance with scan_en free, as in the earlier stages
unset_case_analysis [get_ports scan_en]
repair_design
set_false_path -from [get_ports scan_en]

# hold at SS and FF with the shift paths (flow/hold.tcl); a cell moves to a
# slower threshold only where its setup slack covers the change
repair_hold 5 50
set_case_analysis 0 [get_ports scan_en]

# new and resized cells are legalised around the others, which stay put
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $footprints_before $name]
        && [dict get $footprints_before $name] eq [footprint [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement -max_displacement {100 50}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies

# the wires of every net whose pins changed, and of the nets in the routing
# stage's violations, are taken up and routed again
set report $build/reports/5_3_eco
set pins_after [net_pins]
set rerouted {}
dict for {name terms} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms} {
        lappend rerouted $name
    }
}
set violations [open $build/reports/5_2_route.drc.rpt]
foreach {-> name} [regexp -all -inline {net:(\S+)} [read $violations]] {
    lappend rerouted $name
}
close $violations

# the router stopped on a flop's pin without an access point (DRT-1231) when
# only a new buffer beside it had changed and the flop's own nets kept their
# wires, so the nets of every cell within a row of a new or moved cell are
# routed again as well
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {round(0.3 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $places_before $name]
        && [dict get $places_before $name] eq [list [$inst getLocation] [$inst getOrient]]
        && [dict get $footprints_before $name] eq [footprint [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach y [list [expr {[$box yMin] - $row_height}] [$box yMin] [expr {[$box yMin] + $row_height}]] {
        if {![dict exists $rows $y]} continue
        foreach other [dict get $rows $y] {
            set other_box [$other getBBox]
            if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
            foreach iterm [$other getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend rerouted [$net getName]
                }
            }
        }
    }
}
# the router also stopped on a flop that stayed in place, with the net of
# one pin routed again (its scan enable, after the slew repair rebuffered
# that tree) and the wires of its other pins kept beside it, so every
# register and clock gate on a net that is routed again has all its nets
# but the clock routed again as well
foreach name [lsort -unique $rerouted] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} {
                lappend rerouted [$other_net getName]
            }
        }
    }
}
set rerouted [lsort -unique $rerouted]
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "[llength $rerouted] nets routed again"

# guides for them from a global routing of every net, which takes as long as
# the global routing stage; the incremental router, started before the edits
# and ended here, maze-routed the 5,616 hold buffers of the RTL of 22c4d6e
# among the bank pairs on one thread for over 100 minutes without ending.
# The other nets keep their wires, and the detailed router routes only the
# nets without wires and the violations that they meet (tried on the
# platform's gcd: 20 buffers inserted, 116 nets routed again, no violation)
global_route -congestion_iterations 100 -congestion_report_file $report.congestion.rpt

# the detailed routing follows in a session of its own (flow/route.tcl), since
# this one also holds both corners' parasitics and the timing graph
finish_stage 5_3_eco_grt
