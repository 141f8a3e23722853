source $::env(PROJECT_ROOT)/flow/common.tcl

open_stage $build/3_1_global.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# a tie cell beside each load, since the repair passes over constant nets
foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# a buffer at every port
buffer_ports -inputs -outputs
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -net [$scan_enable getName] -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name scan_en_buffer

# electrical repair and legal placement; scan_en is released from case
# analysis meanwhile, since the repair passes over constant nets
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect

# the registers and clock gates of each bank's write buffer stand beside the
# bank's pins, since a gated clock leaf that served both sides ran about
# 150 um round the bank (only M6 crosses one)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set moved 0
foreach bank [instances_of fakeram_256x128] {
    set outline [$bank getBBox]
    set east [expr {[$bank getOrient] eq "MY"}]
    regsub {u_macro\.u_macro$} [$bank getName] {u_buffer.} prefix
    set column 0
    foreach inst [$block getInsts] {
        if {![string match "${prefix}*" [$inst getName]]} continue
        if {![string match {SDFH*} [[$inst getMaster] getName]] && ![string match {ICG*} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {$east && $x < [$outline xMax]} {
            set x [expr {[$outline xMax] + (1 + 2 * ($column % 6)) * $dbu}]
        } elseif {!$east && $x > [$outline xMin] - 2 * $dbu} {
            set x [expr {[$outline xMin] - (3 + 2 * ($column % 6)) * $dbu}]
        } else {
            continue
        }
        set y [expr {min(max($y, [$outline yMin]), [$outline yMax] - $dbu)}]
        $inst setLocation $x $y
        incr column
        incr moved
    }
}
puts "$moved write buffer registers and clock gates moved to their bank's side"
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at SS with scan flops, clock gates, derates and uncertainty
estimate_parasitics -placement
set report $build/reports/3_place
utl::teeFileBegin $report.summary.rpt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout
utl::teeFileEnd
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report.hold.rpt
report_checks -path_delay max -group_path_count 100000 -format end -slack_max 0 > $report.endpoints.rpt
report_cell_usage -verbose -file $report.cells.rpt

finish_stage 3_place
