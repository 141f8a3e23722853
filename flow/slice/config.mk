export DESIGN_NAME = voq_slice
export DESIGN_NICKNAME = voq_slice
export PLATFORM = asap7

export VERILOG_FILES = $(SLICE_SOURCES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/voq_slice.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_arrays.tcl

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# synthesis for speed at the slow corner
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SKIP_REPORT_METRICS = 1
