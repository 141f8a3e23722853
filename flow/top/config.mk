export DESIGN_NAME = norwood_voq
export DESIGN_NICKNAME = norwood_voq
export PLATFORM = asap7

export VERILOG_FILES = $(TOP_SOURCES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/norwood_voq.func.sdc
export SYNTH_HDL_FRONTEND = slang

# the hardened slice by its views, and the macros whose derates the
# constraints name
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/voq_slice.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/voq_slice_ss.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# synthesis for speed at the slow corner
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SKIP_REPORT_METRICS = 1
