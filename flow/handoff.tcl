source $::env(PROJECT_ROOT)/flow/common.tcl

# one corner a session, since with several loaded every view gets the slow
# clock-to-output
set corner $::env(VIEW_CORNER)
read_libraries $corner
# HANDOFF_FROM=5_2_route writes early views of the routed slice before its
# ECO, for the top's stages up to detailed routing, and HANDOFF_FROM=5_1_grt
# views of the globally routed slice on its routes' estimated parasitics,
# on which the top's clock tree can be balanced while the slice is routed
set source [expr {[info exists ::env(HANDOFF_FROM)] ? $::env(HANDOFF_FROM) : "final"}]
set views [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]
read_db $build/$source.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
file mkdir $views

# parasitics extracted once, in the slow session, and read by the others;
# without wires, estimated from the global routes that the database holds
if {$source eq "5_1_grt"} {
    set_parasitics
    estimate_parasitics -global_routing
} else {
    if {$corner eq "SS"} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $views/$level.spef
    }
    read_spef $views/$level.spef
}

# timing on those parasitics, with the constraints as handed off
set prefix [expr {$source eq "final" ? "handoff" : "handoff_$source"}]
utl::teeFileBegin $build/reports/${prefix}_[string tolower $corner].rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout
utl::teeFileEnd
if {$corner eq "SS"} {
    write_sdc -no_timestamp $views/$level.sdc
}

# the level above drives these ports with its own cells, and a driving cell
# left on clk would be counted into every arc of the model
set_drive 0 [all_inputs]
write_timing_model -library_name ${level}_[string tolower $corner] -cell_name $level \
    $views/${level}_[string tolower $corner].lib

if {$corner eq "SS"} {
    set physical {TAPCELL_ASAP7_75t_R}
    foreach vt {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend physical ${cell}_ASAP7_75t_$vt
        }
    }
    write_verilog -remove_cells $physical $views/$level.v

    # the abstract blocks the level's routing layers (up to M6 in the slice
    # and M7 in the top) over the whole die, since the level above routes
    # only on the layers over them
    set block [ord::get_db_block]
    set die [$block getDieArea]
    for {set number 1} {$number <= [string range $top_layer 1 end]} {incr number} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M$number] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
