source $::env(PROJECT_ROOT)/flow/common.tcl

set stage $::env(NETLIST_STAGE)
read_libraries TT
read_db $build/$stage.odb

set physical {TAPCELL_ASAP7_75t_R}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend physical ${cell}_ASAP7_75t_$vt
    }
}
write_verilog -remove_cells $physical $build/$stage.v
