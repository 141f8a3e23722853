source $::env(PROJECT_ROOT)/flow/common.tcl

open_stage $build/2_2_power.odb
set_dont_use $::env(DONT_USE)

# constraints that the timer would otherwise pass over in silence
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
if {[regexp {There are [0-9]+ unconstrained endpoints} [utl::teeStringEnd] found]} {
    error $found
}

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# the placer's timing buffers join the supplies
global_connect
finish_stage 3_1_global
