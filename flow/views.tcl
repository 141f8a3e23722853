source $::env(PROJECT_ROOT)/flow/common.tcl

# one corner a session, since with several loaded every view gets the slow
# clock-to-output
set corner $::env(VIEW_CORNER)
read_libraries $corner

# the placed slice has no clock tree yet, and its unbuffered clock net would
# put nanoseconds of insertion delay into the model, so the slow session
# builds a tree into a database of the views' own, which the others read;
# a tree built in each session took 713 buffers at SS, 690 at TT and 669
# at FF, so each view described another slice
if {$corner eq "SS"} {
    read_db $build/3_4_chains.odb
    read_constraints
    set_parasitics
    set_dont_use $::env(DONT_USE)
    clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
        -root_buf BUFx12_ASAP7_75t_R -sink_clustering_enable
    write_db $build/views_tree.odb
} else {
    read_db $build/views_tree.odb
    read_constraints
    set_parasitics
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the top drives these ports with its own cells, and a driving cell left on
# clk would be counted into every arc of the model
set_drive 0 [all_inputs]

file mkdir $build/views
write_timing_model -library_name voq_slice_[string tolower $corner] -cell_name voq_slice \
    $build/views/voq_slice_[string tolower $corner].lib

# the abstract blocks every layer up to M6 over the whole slice, routed or not
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach name {M1 M2 M3 M4 M5 M6} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
            [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $build/views/voq_slice.lef
}
