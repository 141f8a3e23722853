source $::env(PROJECT_ROOT)/flow/common.tcl

# extraction drops the router's patches from the database that it reads,
# so this session writes the parasitics and nothing else
set stage $::env(EXTRACT_STAGE)
read_libraries SS
read_db $build/$stage.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef
