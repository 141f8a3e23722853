# read by make after the model's own makefile when a bench that make builds
# with Verilator is compiled (Makefile, VERILATOR_BENCH). Verilator splits its
# output into files of about 20,000 statements, so a file of 100,000 lines or
# more holds one function that it cannot split: the bench's initial process,
# about 420,000 lines. Such a file is compiled as Verilator's slow files are
# (OPT_SLOW, no optimization, with their precompiled header), where gcc takes
# about a minute, and every other file at the OPT_FAST that the command line
# gives. The settings are private, so that the shared precompiled headers that
# these objects need are built with their own flags.
LONG_OBJS := $(patsubst %.cpp,%.o,$(shell awk 'FNR == 100000 { print FILENAME; nextfile }' $(wildcard *.cpp)))
$(LONG_OBJS): private override OPT_FAST = $(OPT_SLOW)
$(LONG_OBJS): private override VK_PCH_I_FAST = $(VK_PCH_I_SLOW)
$(LONG_OBJS): $(VK_PCH_H).slow.gch
