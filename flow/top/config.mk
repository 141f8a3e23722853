export DESIGN_NAME = norwood_voq
export DESIGN_NICKNAME = norwood_voq
export PLATFORM = asap7

export VERILOG_FILES = $(TOP_SOURCES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/norwood_voq.func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_arrays.tcl

# the slice is a black box here, so that the top needs none of its views
# until the floorplan; the macro views serve the constraints' derates
export SYNTH_BLACKBOXES = voq_slice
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
