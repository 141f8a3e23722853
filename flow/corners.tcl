# setup at SS and hold at SS and FF in one session
proc open_corners {database} {
    global platform
    define_corners SS FF
    foreach corner {SS FF} {
        foreach vt {RVT LVT SLVT} {
            foreach pattern [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                                 OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                                 SEQ_${vt}_${corner}_nldm_220123.lib] {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$pattern
            }
        }
        read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
        read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
        foreach lib [split [string trim [expr {[info exists ::env(BLOCK_LIBS_$corner)] ? $::env(BLOCK_LIBS_$corner) : ""}]]] {
            if {$lib ne ""} { read_liberty -corner $corner $lib }
        }
    }
    read_db $database
    read_constraints
    set_parasitics
}

# the port delays refer to the mean clock arrival once the tree is built, so
# the constraints are read again
proc constrain_built_tree {} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    read_constraints
}

proc report_stage {name} {
    global build
    set report $build/reports/$name
    utl::teeFileBegin $report.summary.rpt
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    foreach corner {SS FF} {
        puts "hold at $corner"
        report_checks -path_delay min -scenes $corner -format slack_only
    }
    report_design_area
    report_clock_skew
    report_check_types -max_slew -max_capacitance -max_fanout
    utl::teeFileEnd
    report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $report.setup.rpt
    report_checks -path_delay min -scenes SS -group_path_count 10 -format full_clock_expanded > $report.hold_ss.rpt
    report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded > $report.hold_ff.rpt
    report_cell_usage -verbose -file $report.cells.rpt
}
