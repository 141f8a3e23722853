source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/top/legalize.tcl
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

# the stage stops on overflow after its extra iterations, about a minute
# each on the top; the congestion map is written first. With the 203.58 um
# slice the overflow on the keep-out needed 9 of them, and on the frozen
# RTL's views the crossing of the middle channels took 30 from 5,848 to 164
# before the grant queues moved beside their columns
set report $build/reports/5_1_grt
set extra_iterations 30
if {[catch {route_over_slices -congestion_iterations $extra_iterations -congestion_report_file $report.congestion.rpt -verbose} message]} {
    puts "global routing left overflow after $extra_iterations extra iterations, congestion map in $report.congestion.rpt"
    error $message
}
write_guides $report.guides

# slew again on the routed parasitics, with scan_en free so that its own
# tree is repaired; hold is left to the ECO stage on extracted parasitics,
# since on the routed slice's views 4,077 hold misses (-329 ps at SS) came
# from the skew of the band's rib wires, and their repair here had not ended
# after 85 minutes in incremental routing nor after 45 outside it
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
connect_supplies
legalize
route_over_slices -end_incremental -congestion_report_file $report.congestion_repair.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
finish_stage 5_1_grt
