# usage: LEVEL=voq_slice|norwood_voq BUILD_DIR=dir FLAT_VIEWS=dir PROJECT_ROOT=. [BLOCK_LIBS_SS=lib]
#        openroad -exit -no_init scripts/flat_placed.tcl
# writes the placed netlist and the placement's wire estimates as SPEF, for
# flat timing ahead of routing
source $::env(PROJECT_ROOT)/flow/common.tcl

read_libraries SS
read_db $build/3_place.odb
set_parasitics

file mkdir $::env(FLAT_VIEWS)
estimate_parasitics -placement -spef_file $::env(FLAT_VIEWS)/$level.spef

# taps, fill and decaps have no timing view
set physical {TAPCELL_ASAP7_75t_R}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend physical ${cell}_ASAP7_75t_$vt
    }
}
write_verilog -remove_cells $physical $::env(FLAT_VIEWS)/$level.v
