source $::env(PROJECT_ROOT)/flow/common.tcl

open_stage $build/2_2_power.odb
set_dont_use $::env(DONT_USE)

# constraints that the timer would otherwise pass over in silence
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained {}
set listing 0
foreach line [split [utl::teeStringEnd] "\n"] {
    if {[string match "*unconstrained endpoints*" $line]} { set listing 1; continue }
    if {!$listing} continue
    if {![string match "  *" $line]} { set listing 0; continue }
    set endpoint [string trim $line]
    set waived 0
    foreach pattern [split [expr {[info exists ::env(WAIVED_ENDPOINTS)] ? $::env(WAIVED_ENDPOINTS) : ""}]] {
        if {$pattern eq ""} continue
        if {[string match $pattern $endpoint]} { set waived 1 }
    }
    if {!$waived} { lappend unconstrained $endpoint }
}
if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# the placer's timing buffers join the supplies
global_connect
finish_stage 3_1_global
