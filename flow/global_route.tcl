source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/supplies.tcl
source $::env(PROJECT_ROOT)/flow/corners.tcl
source $::env(PROJECT_ROOT)/flow/hold.tcl

# two sessions: GRT_STEP=hold routes the tree's database, repairs hold on
# those routes' parasitics and legalises; GRT_STEP=route routes the result
# again from nothing and repairs slew. Hold was left to the ECO after
# detailed routing before, and the 5,616 buffers that a clock leaf detoured
# among the banks called for there kept the incremental global router of the
# ECO in maze routing for over 100 minutes; inside one incremental session
# every hold buffer reroutes its gcells (70 minutes for 203 buffers), so the
# buffers are placed here and every net is routed once more after them
set step $::env(GRT_STEP)
open_corners $build/[dict get {hold 4_cts route 5_1_grt_hold} $step].odb
constrain_built_tree
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

source $::env(ROUTE_SETTINGS)
set block [ord::get_db_block]

# the tree's non-default rule is taken off every clock net: the root nets of
# the gated trees leave their clock gates side by side, and with double
# spacing they asked for a hundred times the tracks of their gcells
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# the stage stops on overflow, after writing the congestion map
set report $build/reports/5_1_grt_$step
global_route -congestion_iterations 100 -congestion_report_file $report.congestion.rpt -verbose
estimate_parasitics -global_routing

if {$step eq "hold"} {
    report_stage 5_1_grt_before_repair
    write_db $build/5_1_grt_before_repair.odb

    # slew, then hold at SS and FF with the shift paths, with scan_en free so
    # that its own tree is repaired; the cells that keep their footprint stay
    # where they are while the new and resized ones are legalised
    set footprints_before [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set footprints_before [$inst getName] [footprint [[$inst getMaster] getName]]
        }
    }
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_false_path -from [get_ports scan_en]
    repair_hold 5 50
    set_case_analysis 0 [get_ports scan_en]
    connect_supplies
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
    report_stage 5_1_grt_hold
    finish_stage 5_1_grt_hold
} else {
    # slew again on the new routes, with scan_en free
    report_stage 5_1_grt_before_slew
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    connect_supplies
    detailed_placement -max_displacement {100 50}
    global_route -end_incremental -congestion_report_file $report.congestion_repair.rpt

    estimate_parasitics -global_routing
    report_stage 5_1_grt
    finish_stage 5_1_grt
}
