source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/supplies.tcl
source $::env(PROJECT_ROOT)/flow/corners.tcl

open_corners $build/$::env(ROUTE_FROM).odb
constrain_built_tree
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

set report $build/reports/$::env(ROUTE_TO)
set route_options [list -verbose 1]
detailed_route -output_drc $report.drc.rpt {*}$route_options

# antennas, repaired and routed again while any remain
for {set round 1} {[check_antennas -report_file $report.antenna.rpt] > 0} {incr round} {
    if {$round > 3} { error "antenna violations remain after three repairs" }
    repair_antennas -iterations 5 -ratio_margin 20
    detailed_route -output_drc $report.drc.rpt {*}$route_options
}
connect_supplies

finish_stage $::env(ROUTE_TO)
