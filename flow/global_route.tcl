source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/supplies.tcl
source $::env(PROJECT_ROOT)/flow/corners.tcl

open_corners $build/4_cts.odb
constrain_built_tree
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

source $::env(ROUTE_SETTINGS)

# the tree's non-default rule is taken off every clock net: the root nets of
# the gated trees leave their clock gates side by side, and with double
# spacing they asked for a hundred times the tracks of their gcells
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# the stage stops on overflow, after writing the congestion map
set report $build/reports/5_1_grt
global_route -congestion_iterations 100 -congestion_report_file $report.congestion.rpt -verbose

# slew again on the routed parasitics, with scan_en free so that its own
# tree is repaired; hold is left to the ECO stage on extracted parasitics,
# because inside the incremental router every hold buffer reroutes its
# gcells, and the repair took 70 minutes for 203 buffers
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
write_db $build/5_1_grt_before_repair.odb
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
