source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/supplies.tcl

# the ECO's database, or the routed one where a level goes without the ECO
set stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "5_3_eco"}]
open_stage $build/$stage.odb

# decaps first, then fillers for the gaps left, in every threshold flavour
# since a gap takes the implant of its neighbours
set fill_masters {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
connect_supplies
check_placement -verbose

# the stream is written from this DEF
write_def $build/final.def
finish_stage final
