`verilator_config

// the slice is built once for its eight instances; inlined into the top, its
// conversion took 35 minutes
no_inline -module "voq_slice"
