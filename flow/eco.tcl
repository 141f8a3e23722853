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

# a change of threshold keeps the footprint (flow/hold.tcl) and the cell's place
set footprints_before [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set footprints_before [$inst getName] [footprint [[$inst getMaster] getName]]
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

# every net is routed again from new guides. With the other nets' wires
# kept, the global router gave the 27,826 nets that were taken up guides
# across the slice (350 boxes from x = 89 to 244 um for a three-pin net
# within 40 um), and setup fell by 1.3 ns and hold by 540 ps
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set report $build/reports/5_3_eco
global_route -congestion_iterations 100 -congestion_report_file $report.congestion.rpt

# the detailed routing follows in a session of its own (flow/route.tcl), since
# this one also holds both corners' parasitics and the timing graph
finish_stage 5_3_eco_grt
