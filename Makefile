FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON_EXE ?= /opt/eda/bin/python3
THREADS ?= 6
REV ?= base
export TMPDIR := /tmp

BUILD := $(CURDIR)/build
SLICE := $(BUILD)/voq_slice/$(REV)
TOP := $(BUILD)/norwood_voq/$(REV)

SLICE_SOURCES ?= $(wildcard $(CURDIR)/rtl/lib/*.sv) $(wildcard $(CURDIR)/rtl/slice/*.sv)
TOP_SOURCES ?= $(wildcard $(CURDIR)/rtl/lib/*.sv) $(wildcard $(CURDIR)/rtl/top/*.sv) $(wildcard $(CURDIR)/rtl/slice/*.sv)

# a stage is redone when the content of its inputs changes, not their dates:
# each group of source files stands behind a stamp that is rewritten only
# when the hash of their content changes, so a fresh checkout does not
# rebuild what an earlier one left in build/
STAMPS := $(BUILD)/stamps/$(REV)
content = $(shell mkdir -p $(STAMPS) && hash=$$(cat $(2) | sha1sum | cut -c1-40) && \
	{ [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ] || echo "$$hash" > $(STAMPS)/$(1); } && \
	echo $(STAMPS)/$(1))

# the same for a setting that chooses a stage's input
setting = $(shell mkdir -p $(STAMPS) && { [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$(2)" ] || echo "$(2)" > $(STAMPS)/$(1); } && \
	echo $(STAMPS)/$(1))

# the platform sets its own list, so this one must come from the command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: all slice top ci-flow early-top clean-slice clean-top
all: slice top
slice: $(SLICE)/3_place.odb $(SLICE)/views/voq_slice.lef $(SLICE)/place.png
top: $(TOP)/3_place.odb $(TOP)/place.png

# synthesis in ORFS

# one job: the platform's Makefile gives the netlist and its SDC two recipes
# of one synthesis, which a parallel make runs twice side by side
ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	PROJECT_ROOT=$(CURDIR) FLOW_VARIANT=$(REV) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)"

$(SLICE)/synth.v: $(call content,slice_synth,$(SLICE_SOURCES) flow/slice/config.mk flow/synth_arrays.tcl constraints/voq_slice.func.sdc)
	mkdir -p $(SLICE)/logs
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk WORK_HOME=$(SLICE)/orfs \
		SLICE_SOURCES="$(SLICE_SOURCES)" clean_synth synth
	cp $(SLICE)/orfs/results/asap7/voq_slice/$(REV)/1_2_yosys.v $@
	cp $(SLICE)/orfs/reports/asap7/voq_slice/$(REV)/synth_stat.txt $(SLICE)/logs/synth_stat.txt

# the top's netlist ends at Yosys, since the slice's views come in at the floorplan
$(TOP)/synth.v: $(call content,top_synth,$(TOP_SOURCES) flow/top/config.mk flow/synth_arrays.tcl constraints/norwood_voq.func.sdc)
	mkdir -p $(TOP)/logs
	$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP)/orfs \
		TOP_SOURCES="$(TOP_SOURCES)" clean_synth $(TOP)/orfs/results/asap7/norwood_voq/$(REV)/1_2_yosys.v
	# the front end writes the black box's default bank count onto each slice
	# instance, which the netlist readers refuse, so the parameter is dropped
	sed -e '/^  voq_slice #($$/{N;N;s/ #(\n.*\n  )//}' \
		$(TOP)/orfs/results/asap7/norwood_voq/$(REV)/1_2_yosys.v > $@
	cp $(TOP)/orfs/reports/asap7/norwood_voq/$(REV)/synth_stat.txt $(TOP)/logs/synth_stat.txt

# own stages, each from the database of the one before

STAGE = mkdir -p $(BUILD)/$(1)/$(REV)/logs && $(3) \
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1)/$(REV) PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	SDC_FILE=$(CURDIR)/constraints/$(1).func.sdc DONT_USE="$(DONT_USE)" \
	$(4) $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/$(1)/$(REV)/logs/$(2).log

$(SLICE)/2_floorplan.odb: $(SLICE)/synth.v $(call content,slice_floorplan,flow/common.tcl flow/slice/floorplan.tcl constraints/voq_slice.func.sdc)
	$(call STAGE,voq_slice,2_floorplan,NETLIST=$<) \
		flow/slice/floorplan.tcl

$(SLICE)/2_1_scan.odb: $(SLICE)/2_floorplan.odb $(call content,slice_scan,flow/scan.tcl)
	$(call STAGE,voq_slice,2_1_scan) flow/scan.tcl

$(SLICE)/2_2_power.odb: $(SLICE)/2_1_scan.odb $(call content,slice_power,flow/slice/power.tcl)
	$(call STAGE,voq_slice,2_2_power) flow/slice/power.tcl

$(SLICE)/3_1_global.odb: $(SLICE)/2_2_power.odb $(call content,slice_global,flow/global_place.tcl)
	$(call STAGE,voq_slice,3_1_global,PLACE_DENSITY=0.55) flow/global_place.tcl

$(SLICE)/3_place.odb: $(SLICE)/3_1_global.odb $(call content,slice_place,flow/place.tcl)
	$(call STAGE,voq_slice,3_place) flow/place.tcl

# scan chains stitched by location on the placed slice
$(SLICE)/3_4_chains.odb: $(SLICE)/3_place.odb $(call content,slice_chains,flow/chains.tcl flow/supplies.tcl)
	$(call STAGE,voq_slice,3_4_chains) flow/chains.tcl

# clock tree, with the macros' clock pins on the register tree, and repair
$(SLICE)/4_cts.odb: $(SLICE)/3_4_chains.odb $(call content,slice_cts,flow/cts.tcl flow/supplies.tcl flow/corners.tcl)
	$(call STAGE,voq_slice,4_cts) flow/cts.tcl

# global routing with hold repair on its parasitics, and every net routed
# again after the repair in a session of its own, then detailed routing and
# antennas; global routing stops on overflow
$(SLICE)/5_1_grt.odb: $(SLICE)/4_cts.odb $(call content,slice_grt,flow/global_route.tcl flow/hold.tcl flow/supplies.tcl flow/corners.tcl flow/slice/route.tcl)
	$(call STAGE,voq_slice,5_1_grt_hold,ROUTE_SETTINGS=$(CURDIR)/flow/slice/route.tcl GRT_STEP=hold) flow/global_route.tcl
	$(call STAGE,voq_slice,5_1_grt,ROUTE_SETTINGS=$(CURDIR)/flow/slice/route.tcl GRT_STEP=route) flow/global_route.tcl

# detailed routing of the slice peaks at 30 GB, so on a shared machine its
# sessions can wait for one another: ROUTE_LOCK="flock FILE"
ROUTE_LOCK ?=

# an ECO's detailed routing of level $(1) from stage $(2) to stage $(3); where
# it stops on a pin without an access point (DRT-1231), the wires around that
# pin are taken up (flow/unblock.tcl) and it runs again, three times at most
ECO_ROUTE = for attempt in 1 2 3 4; do \
		$(call STAGE,$(1),$(3),$(4) ROUTE_FROM=$(2) ROUTE_TO=$(3),$(ROUTE_LOCK)) flow/route.tcl && break; \
		cp $(BUILD)/$(1)/$(REV)/logs/$(3).log $(BUILD)/$(1)/$(REV)/logs/$(3)_attempt_$$attempt.log; \
		grep -q 'DRT-1231' $(BUILD)/$(1)/$(REV)/logs/$(3).log && [ $$attempt -lt 4 ] || exit 1; \
		$(call STAGE,$(1),unblock_$$attempt,$(4) UNBLOCK_STAGE=$(2) \
			UNBLOCK_LOG=$(BUILD)/$(1)/$(REV)/logs/$(3)_attempt_$$attempt.log) flow/unblock.tcl || exit 1; \
	done

$(SLICE)/5_2_route.odb: $(SLICE)/5_1_grt.odb $(call content,slice_route,flow/route.tcl flow/supplies.tcl)
	$(call STAGE,voq_slice,5_2_route,ROUTE_FROM=5_1_grt ROUTE_TO=5_2_route,$(ROUTE_LOCK)) flow/route.tcl

# the ECO on the routed slice: parasitics extracted in a session of their
# own, then slew, hold at SS and FF, and the nets of the routing violations,
# with incremental global routing, and the detailed routing in a third
# session without the timing data
$(SLICE)/5_3_eco.odb: $(SLICE)/5_2_route.odb $(call content,slice_eco,flow/extract.tcl flow/eco.tcl flow/hold.tcl flow/route.tcl flow/unblock.tcl flow/supplies.tcl flow/corners.tcl flow/slice/route.tcl)
	$(call STAGE,voq_slice,5_3_extract,EXTRACT_STAGE=5_2_route) flow/extract.tcl
	$(call STAGE,voq_slice,5_3_eco_grt,ROUTE_SETTINGS=$(CURDIR)/flow/slice/route.tcl) flow/eco.tcl
	$(call ECO_ROUTE,voq_slice,5_3_eco_grt,5_3_eco)

# fill, and the stream from the final DEF; the kit's fake macros have no
# layout, so their cells are let through empty; SLICE_FINAL_FROM=5_2_route
# fills the routed database without the ECO
SLICE_FINAL_FROM ?= 5_3_eco
$(SLICE)/final.odb: $(SLICE)/$(SLICE_FINAL_FROM).odb $(call content,slice_final,flow/final.tcl flow/supplies.tcl) \
		$(call setting,slice_final_from,$(SLICE_FINAL_FROM))
	$(call STAGE,voq_slice,6_final,FINAL_FROM=$(SLICE_FINAL_FROM)) flow/final.tcl

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
$(SLICE)/final.gds: $(SLICE)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(SLICE)/klayout.lyt --reference-dir $(SLICE) \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=voq_slice -rd in_def=$(SLICE)/final.def \
		-rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(SLICE)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(SLICE)/logs/6_gds.log 2>&1 || { tail $(SLICE)/logs/6_gds.log; rm -f $@; exit 1; }

# picture of the stream for the run records
$(SLICE)/final.png: $(SLICE)/final.gds $(call content,slice_layout_picture,flow/layout_picture.py)
	PICTURE_GDS=$< PICTURE=$@ $(PYTHON_EXE) flow/layout_picture.py

# hand-off views of the routed slice, each corner in a session of its own and
# the parasitics extracted in the first
SLICE_HANDOFF = $(SLICE)/handoff
$(SLICE_HANDOFF)/voq_slice.lef: $(SLICE)/final.odb $(call content,slice_handoff,flow/handoff.tcl constraints/voq_slice.func.sdc)
	$(call STAGE,voq_slice,handoff_ss,VIEW_CORNER=SS) flow/handoff.tcl
	$(call STAGE,voq_slice,handoff_tt,VIEW_CORNER=TT) flow/handoff.tcl
	$(call STAGE,voq_slice,handoff_ff,VIEW_CORNER=FF) flow/handoff.tcl

# early views of the routed slice before its ECO, on which the top's stages
# can run up to detailed routing: TOP_SLICE_VIEWS=$(SLICE)/handoff_route
.PHONY: slice-handoff-route
slice-handoff-route: $(SLICE)/handoff_route/voq_slice.lef
$(SLICE)/handoff_route/voq_slice.lef: $(SLICE)/5_2_route.odb $(call content,slice_handoff,flow/handoff.tcl constraints/voq_slice.func.sdc)
	$(foreach corner,SS TT FF,$(call STAGE,voq_slice,handoff_route_$(corner),VIEW_CORNER=$(corner) HANDOFF_FROM=5_2_route \
		HANDOFF_DIR=$(SLICE)/handoff_route) flow/handoff.tcl && ) true

# views of the globally routed slice, with the parasitics that its global
# routes give, on which the top's clock tree and routing can start while the
# slice is routed in detail: TOP_ROUTE_SLICE_VIEWS=$(SLICE)/handoff_grt
.PHONY: slice-handoff-grt
slice-handoff-grt: $(SLICE)/handoff_grt/voq_slice.lef
$(SLICE)/handoff_grt/voq_slice.lef: $(SLICE)/5_1_grt.odb $(call content,slice_handoff,flow/handoff.tcl constraints/voq_slice.func.sdc)
	$(foreach corner,SS TT FF,$(call STAGE,voq_slice,handoff_grt_$(corner),VIEW_CORNER=$(corner) HANDOFF_FROM=5_1_grt \
		HANDOFF_DIR=$(SLICE)/handoff_grt) flow/handoff.tcl && ) true

# shift through every chain of the hand-off netlist
.PHONY: slice-scan-shift
slice-scan-shift: $(SLICE_HANDOFF)/voq_slice.lef
	scripts/scan_shift.sh $(SLICE_HANDOFF)/voq_slice.v $(SLICE)/scan_shift

# flat timing of the whole block: the top and each copy of the slice from
# their own netlists and parasitics, one mode and corner a session; the
# views must be built first, and a missing one fails the check
FLAT_SLICE_NETLIST ?= $(SLICE_HANDOFF)/voq_slice.v
FLAT_SLICE_SPEF ?= $(SLICE_HANDOFF)/voq_slice.spef
FLAT_TOP_NETLIST ?= $(TOP)/handoff/norwood_voq.v
FLAT_TOP_SPEF ?= $(TOP)/handoff/norwood_voq.spef
FLAT_CLOCKS ?= propagated
FLAT_REPORTS ?= $(BUILD)/flat/$(REV)
FLAT_TIMEOUT ?= 5400
FLAT_SESSIONS = func_SS func_FF shift_SS shift_FF

.PHONY: flat-timing flat-timing-placed
flat-timing:
	mkdir -p $(FLAT_REPORTS)
	@status=0; for session in $(FLAT_SESSIONS); do \
		FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORTS=$(FLAT_REPORTS) \
		TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
		SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF) PROJECT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
		timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl \
			> $(FLAT_REPORTS)/$$session.log 2>&1 || status=1; \
		grep '^flat timing:' $(FLAT_REPORTS)/$$session.log \
			|| { echo "flat timing: FAIL, session $$session gave no result (log in $(FLAT_REPORTS)/$$session.log)"; status=1; }; \
	done; exit $$status

# the same before routing: placed netlists with the placement's wire
# estimates and ideal clocks, which gives no sign-off figure
FLAT_PLACED = $(BUILD)/flat/$(REV)/placed
$(FLAT_PLACED)/voq_slice.spef: $(SLICE)/3_place.odb scripts/flat_placed.tcl
	$(call STAGE,voq_slice,flat_placed,FLAT_VIEWS=$(FLAT_PLACED)) scripts/flat_placed.tcl

$(FLAT_PLACED)/norwood_voq.spef: $(TOP)/3_place.odb scripts/flat_placed.tcl
	$(call STAGE,norwood_voq,flat_placed,FLAT_VIEWS=$(FLAT_PLACED) $(SLICE_VIEWS)) scripts/flat_placed.tcl

flat-timing-placed: $(FLAT_PLACED)/voq_slice.spef $(FLAT_PLACED)/norwood_voq.spef
	$(MAKE) --no-print-directory flat-timing FLAT_CLOCKS=ideal FLAT_REPORTS=$(FLAT_PLACED) \
		FLAT_SLICE_NETLIST=$(FLAT_PLACED)/voq_slice.v FLAT_SLICE_SPEF=$(FLAT_PLACED)/voq_slice.spef \
		FLAT_TOP_NETLIST=$(FLAT_PLACED)/norwood_voq.v FLAT_TOP_SPEF=$(FLAT_PLACED)/norwood_voq.spef

# abstract and timing views of the placed slice for the top, once its chains
# are stitched, since the top's constraints time the slices' scan inputs
$(SLICE)/views/voq_slice.lef: $(SLICE)/3_4_chains.odb $(call content,slice_views,flow/views.tcl constraints/voq_slice.func.sdc)
	$(call STAGE,voq_slice,views_ss,VIEW_CORNER=SS) flow/views.tcl
	$(call STAGE,voq_slice,views_tt,VIEW_CORNER=TT) flow/views.tcl
	$(call STAGE,voq_slice,views_ff,VIEW_CORNER=FF) flow/views.tcl

# the top's stages up to placement take the placed slice's views from
# PLACED_SLICE_VIEWS, which may name a folder outside this build
PLACED_SLICE_VIEWS ?= $(SLICE)/views
SLICE_VIEWS = BLOCK_LEFS=$(PLACED_SLICE_VIEWS)/voq_slice.lef BLOCK_LIBS_SS=$(PLACED_SLICE_VIEWS)/voq_slice_ss.lib

$(TOP)/2_floorplan.odb: $(TOP)/synth.v $(PLACED_SLICE_VIEWS)/voq_slice.lef $(call content,top_floorplan,flow/common.tcl flow/top/floorplan.tcl constraints/norwood_voq.func.sdc)
	$(call STAGE,norwood_voq,2_floorplan,NETLIST=$< $(SLICE_VIEWS)) flow/top/floorplan.tcl

$(TOP)/2_1_scan.odb: $(TOP)/2_floorplan.odb $(call content,top_scan,flow/scan.tcl)
	$(call STAGE,norwood_voq,2_1_scan,$(SLICE_VIEWS)) flow/scan.tcl

$(TOP)/2_2_power.odb: $(TOP)/2_1_scan.odb $(call content,top_power,flow/top/power.tcl)
	$(call STAGE,norwood_voq,2_2_power,$(SLICE_VIEWS)) flow/top/power.tcl

# the sign-off's feed points at the bump sites on the top's M9 straps, written
# into the [power] table of its configuration
.PHONY: top-bump-sources
top-bump-sources: $(TOP)/2_2_power.odb
	TOP_DB=$< CONFIG=signoff/norwood_voq.toml $(OPENROAD) -exit -no_init -threads 1 \
		-log $(TOP)/logs/bump_sources.log scripts/bump_sources.tcl

# endpoints left unconstrained by the slice's scan outputs, which are tied
# until the chains are stitched
TOP_WAIVED = scan_out*

$(TOP)/3_1_global.odb: $(TOP)/2_2_power.odb $(call content,top_global,flow/global_place.tcl)
	$(call STAGE,norwood_voq,3_1_global,$(SLICE_VIEWS) PLACE_DENSITY=0.60 WAIVED_ENDPOINTS='$(TOP_WAIVED)') \
		flow/global_place.tcl

# the top's cells are legalised clear of the channels beside the slices
$(TOP)/3_place.odb: $(TOP)/3_1_global.odb $(call content,top_place,flow/top/place.tcl flow/top/legalize.tcl)
	$(call STAGE,norwood_voq,3_place,$(SLICE_VIEWS)) flow/top/place.tcl

# the top is floorplanned and placed on the placed slice's views, and its
# later stages take the routed slice's hand-off views, whose pins the
# chains stage holds to those in the database; TOP_SLICE_VIEWS=$(SLICE)/views
# runs them on the placed slice instead. TOP_ROUTE_SLICE_VIEWS gives the
# stages from the chains to detailed routing other views of the same
# abstract, such as $(SLICE)/handoff_grt, so that the top is routed while
# the slice is; its ECO then repairs on TOP_SLICE_VIEWS
TOP_SLICE_VIEWS ?= $(SLICE_HANDOFF)
TOP_ROUTE_SLICE_VIEWS ?= $(TOP_SLICE_VIEWS)
views_of = BLOCK_LEFS=$(1)/voq_slice.lef BLOCK_LIBS_SS=$(1)/voq_slice_ss.lib \
	BLOCK_LIBS_TT=$(1)/voq_slice_tt.lib BLOCK_LIBS_FF=$(1)/voq_slice_ff.lib
TOP_VIEWS = $(call views_of,$(TOP_SLICE_VIEWS))
TOP_ROUTE_VIEWS = $(call views_of,$(TOP_ROUTE_SLICE_VIEWS))

# each top segment stitched by location ahead of chain k of slice 0
$(TOP)/3_4_chains.odb: $(TOP)/3_place.odb $(TOP_ROUTE_SLICE_VIEWS)/voq_slice.lef \
		$(call content,top_chains,flow/top/chains.tcl flow/top/slice_pins.tcl flow/top/legalize.tcl flow/supplies.tcl)
	$(call STAGE,norwood_voq,3_4_chains,$(TOP_ROUTE_VIEWS)) flow/top/chains.tcl

# register trees from the hand-built trunk, then in a session of its own the
# trees of the gates that the tree builder cloned, the slices' branch, the
# balance against the slices' insertion delay and the repairs
$(TOP)/4_1_tree.odb: $(TOP)/3_4_chains.odb $(call content,top_tree,flow/top/cts.tcl flow/top/clock.tcl flow/top/legalize.tcl flow/corners.tcl)
	$(call STAGE,norwood_voq,4_1_tree,$(TOP_ROUTE_VIEWS)) flow/top/cts.tcl

$(TOP)/4_cts.odb: $(TOP)/4_1_tree.odb $(call content,top_cts,flow/top/cts_repair.tcl flow/top/clock.tcl flow/top/legalize.tcl flow/supplies.tcl flow/corners.tcl)
	$(call STAGE,norwood_voq,4_cts,$(TOP_ROUTE_VIEWS)) flow/top/cts_repair.tcl

# global routing of the top, with the slices open to M7 for the global router
$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb $(call content,top_grt,flow/top/global_route.tcl flow/top/legalize.tcl flow/supplies.tcl flow/corners.tcl flow/top/route.tcl)
	$(call STAGE,norwood_voq,5_1_grt,$(TOP_ROUTE_VIEWS) ROUTE_SETTINGS=$(CURDIR)/flow/top/route.tcl) flow/top/global_route.tcl

$(TOP)/5_2_route.odb: $(TOP)/5_1_grt.odb $(call content,top_route,flow/route.tcl flow/supplies.tcl)
	$(call STAGE,norwood_voq,5_2_route,$(TOP_ROUTE_VIEWS) ROUTE_FROM=5_1_grt ROUTE_TO=5_2_route,$(ROUTE_LOCK)) flow/route.tcl

# the ECO as in the slice, with the slices open to M7 for the global router,
# and its detailed routing in a session of its own
$(TOP)/5_3_eco.odb: $(TOP)/5_2_route.odb $(TOP_SLICE_VIEWS)/voq_slice.lef $(call content,top_eco,flow/extract.tcl flow/top/eco.tcl flow/hold.tcl flow/top/legalize.tcl flow/route.tcl flow/unblock.tcl flow/supplies.tcl flow/corners.tcl flow/top/route.tcl)
	$(call STAGE,norwood_voq,5_3_extract,$(TOP_VIEWS) EXTRACT_STAGE=5_2_route) flow/extract.tcl
	$(call STAGE,norwood_voq,5_3_eco_grt,$(TOP_VIEWS) ROUTE_SETTINGS=$(CURDIR)/flow/top/route.tcl) flow/top/eco.tcl
	$(call ECO_ROUTE,norwood_voq,5_3_eco_grt,5_3_eco,$(TOP_VIEWS))

# fill on the ECO's database, or with TOP_FINAL_FROM=5_2_route on the routed one
TOP_FINAL_FROM ?= 5_3_eco
$(TOP)/final.odb: $(TOP)/$(TOP_FINAL_FROM).odb $(call content,top_final,flow/final.tcl flow/supplies.tcl) \
		$(call setting,top_final_from,$(TOP_FINAL_FROM))
	$(call STAGE,norwood_voq,6_final,$(TOP_VIEWS) FINAL_FROM=$(TOP_FINAL_FROM)) flow/final.tcl

# the routed slice's stream is merged with its hand-off views; on the placed
# slice's views the slice's cell is let through empty, as the fake macros are
TOP_SLICE_GDS ?= $(if $(filter $(SLICE_HANDOFF),$(TOP_SLICE_VIEWS)),$(SLICE)/final.gds)
$(TOP)/final.gds: $(TOP)/final.odb $(TOP_SLICE_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(TOP)/klayout.lyt --reference-dir $(TOP) \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_SLICE_VIEWS)/voq_slice.lef
	GDS_ALLOW_EMPTY='fake.*$(if $(TOP_SLICE_GDS),,|voq_slice)' klayout -zz -rd design_name=norwood_voq -rd in_def=$(TOP)/final.def \
		-rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_SLICE_GDS)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/6_gds.log 2>&1 || { tail $(TOP)/logs/6_gds.log; rm -f $@; exit 1; }

$(TOP)/final.png: $(TOP)/final.gds $(call content,top_layout_picture,flow/layout_picture.py)
	PICTURE_GDS=$< PICTURE=$@ $(PYTHON_EXE) flow/layout_picture.py

# hand-off views of the routed top on the slice's views, written as the
# slice's are; flat timing reads its netlist and parasitics from here
TOP_HANDOFF = $(TOP)/handoff
$(TOP_HANDOFF)/norwood_voq.lef: $(TOP)/final.odb $(TOP_SLICE_VIEWS)/voq_slice.lef \
		$(call content,top_handoff,flow/handoff.tcl constraints/norwood_voq.func.sdc)
	$(call STAGE,norwood_voq,handoff_ss,$(TOP_VIEWS) VIEW_CORNER=SS) flow/handoff.tcl
	$(call STAGE,norwood_voq,handoff_tt,$(TOP_VIEWS) VIEW_CORNER=TT) flow/handoff.tcl
	$(call STAGE,norwood_voq,handoff_ff,$(TOP_VIEWS) VIEW_CORNER=FF) flow/handoff.tcl

# netlists of a stage's database for the shift simulation, without physical cells
$(SLICE)/%.v: $(SLICE)/%.odb flow/netlist.tcl
	$(call STAGE,voq_slice,netlist_$*,NETLIST_STAGE=$*) flow/netlist.tcl
$(TOP)/%.v: $(TOP)/%.odb flow/netlist.tcl
	$(call STAGE,norwood_voq,netlist_$*,$(TOP_VIEWS) NETLIST_STAGE=$*) flow/netlist.tcl

# shift through every top chain, with the slices as their netlist once
# their chains are stitched
TOP_NETLIST ?= $(TOP)/final.v
TOP_SLICE_NETLIST ?= $(SLICE)/3_4_chains.v
.PHONY: top-scan-shift
top-scan-shift: $(TOP_NETLIST) $(TOP_SLICE_NETLIST)
	THREADS=$(THREADS) scripts/scan_shift_top.sh $(TOP_NETLIST) $(TOP_SLICE_NETLIST) $(TOP)/scan_shift

# pictures for the run records
PICTURE = PICTURE_DB=$(1) PICTURE_BOXES=$(2:.png=.boxes) $(OPENROAD) -exit -no_init -threads 1 \
		-log $(dir $(2))logs/picture.log flow/picture.tcl && \
	PICTURE_BOXES=$(2:.png=.boxes) PICTURE=$(2) $(PYTHON_EXE) flow/picture.py && \
	rm $(2:.png=.boxes)

$(SLICE)/place.png: $(SLICE)/3_place.odb $(call content,slice_picture,flow/picture.tcl flow/picture.py)
	$(call PICTURE,$<,$@)

$(TOP)/place.png: $(TOP)/3_place.odb $(call content,top_picture,flow/picture.tcl flow/picture.py)
	$(call PICTURE,$<,$@)

# stage names for use by hand
.PHONY: slice-synth slice-floorplan slice-scan slice-power slice-global slice-place slice-views slice-picture
.PHONY: slice-chains slice-cts slice-grt slice-route slice-eco slice-final slice-gds slice-layout-picture slice-handoff slice-signoff
slice-synth: $(SLICE)/synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-scan: $(SLICE)/2_1_scan.odb
slice-power: $(SLICE)/2_2_power.odb
slice-global: $(SLICE)/3_1_global.odb
slice-place: $(SLICE)/3_place.odb
slice-views: $(SLICE)/views/voq_slice.lef
slice-picture: $(SLICE)/place.png
slice-chains: $(SLICE)/3_4_chains.odb
slice-cts: $(SLICE)/4_cts.odb
slice-grt: $(SLICE)/5_1_grt.odb
slice-route: $(SLICE)/5_2_route.odb
slice-eco: $(SLICE)/5_3_eco.odb
slice-final: $(SLICE)/final.odb
slice-gds: $(SLICE)/final.gds
slice-layout-picture: $(SLICE)/final.png
slice-handoff: $(SLICE_HANDOFF)/voq_slice.lef
slice-signoff: $(SLICE)/final.gds $(SLICE_HANDOFF)/voq_slice.lef slice-scan-shift
	signoff run signoff/voq_slice.toml -D rev=$(REV)

.PHONY: top-synth top-floorplan top-scan top-power top-global top-place top-picture
.PHONY: top-chains top-tree top-cts top-grt top-route top-eco top-final top-gds top-layout-picture top-handoff top-signoff
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/2_1_scan.odb
top-power: $(TOP)/2_2_power.odb
top-global: $(TOP)/3_1_global.odb
top-place: $(TOP)/3_place.odb
top-picture: $(TOP)/place.png
top-chains: $(TOP)/3_4_chains.odb
top-tree: $(TOP)/4_1_tree.odb
top-cts: $(TOP)/4_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-layout-picture: $(TOP)/final.png
top-handoff: $(TOP_HANDOFF)/norwood_voq.lef
top-signoff: $(TOP)/final.gds top-scan-shift
	signoff run signoff/norwood_voq.toml -D rev=$(REV)

# the whole sign-off from this checkout: both levels to GDS, the top on the
# slice's hand-off views, the command at each level, then the project's own
# checks on the final databases; every part runs and the last line counts
# the failures
SIGNOFF_PARTS = slice-signoff top-signoff compare-def top-handoff flat-timing top-ir ir-sum final-floorplan slvt-share
.PHONY: signoff top-ir ir-sum final-floorplan slvt-share
signoff:
	@failed=0; for part in $(SIGNOFF_PARTS); do \
		$(MAKE) --no-print-directory $$part TOP_SLICE_VIEWS=$(SLICE_HANDOFF) \
			&& echo "signoff $$part: pass" || { echo "signoff $$part: FAIL"; failed=$$((failed + 1)); }; \
	done; \
	echo "make signoff: $$failed of $(words $(SIGNOFF_PARTS)) parts failed"; \
	[ $$failed -eq 0 ]

# the top's static drop with each slice's current entering at every strap
# that crosses its supply pins, which the command's ir check cannot model,
# and the drops of both levels added
TOP_IR := $(TOP)/reports/top_ir.txt

top-ir: $(TOP)/final.odb
	mkdir -p $(TOP)/reports $(TOP)/logs
	TOP_DB=$(TOP)/final.odb SLICE_REPORT=$(BUILD)/signoff/voq_slice-$(REV)/report.json \
		TOP_REPORT=$(BUILD)/signoff/norwood_voq-$(REV)/report.json CONFIG=signoff/norwood_voq.toml \
		LIMITS=signoff/norwood_voq.limits.toml OUT=$(TOP_IR) FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) -exit -no_init -threads $(THREADS) -log $(TOP)/logs/top_ir.log scripts/top_ir.tcl

ir-sum:
	tclsh scripts/ir_sum.tcl $(BUILD)/signoff/voq_slice-$(REV)/report.json $(BUILD)/signoff/norwood_voq-$(REV)/report.json $(TOP_IR)

final-floorplan: $(SLICE)/final.odb $(TOP)/final.odb
	LEVEL=voq_slice CHECK_DB=$(SLICE)/final.odb CHECK_STAGE=final REV=$(REV) PROJECT_ROOT=$(CURDIR) $(OPENROAD) -exit -no_init -threads 1 \
		-log $(SLICE)/logs/check_floorplan_final.log scripts/check_floorplan.tcl
	LEVEL=norwood_voq CHECK_DB=$(TOP)/final.odb CHECK_STAGE=final REV=$(REV) PROJECT_ROOT=$(CURDIR) $(OPENROAD) -exit -no_init -threads 1 \
		-log $(TOP)/logs/check_floorplan_final.log scripts/check_floorplan.tcl

slvt-share: $(SLICE)/final.odb $(TOP)/final.odb
	SLICE_DB=$(SLICE)/final.odb TOP_DB=$(TOP)/final.odb $(OPENROAD) -exit -no_init -threads 1 \
		-log $(TOP)/logs/slvt_share.log scripts/slvt_share.tcl

# continuous integration of the flow: the slice through global placement, its
# floorplan and scan targets, and the early sign-off of its constraints
ci-flow: $(SLICE)/3_1_global.odb
	LEVEL=voq_slice CHECK_DB=$< CHECK_STAGE=3_1_global PROJECT_ROOT=$(CURDIR) $(OPENROAD) -exit -no_init -threads 1 \
		-log $(SLICE)/logs/check_floorplan.log scripts/check_floorplan.tcl
	signoff run signoff/voq_slice.toml --early $<

# early sign-off of the top's constraints, on its synthesized netlist
early-top: $(TOP)/synth.v
	signoff run signoff/norwood_voq.toml --early $<

clean-slice:
	rm -rf $(SLICE)
clean-top:
	rm -rf $(TOP)

# revision aging: the patch in eco/ applied to a copy of the base RTL, model and
# bench, with the new files beside it, so that the base sources stay as frozen;
# the patch holds only hooks where it can, the new logic is in eco/rtl and eco/tb
AGING := $(BUILD)/aging
AGING_INPUTS := $(wildcard $(CURDIR)/rtl/*/*.sv $(CURDIR)/model/*.sv $(CURDIR)/tb/*.sv $(CURDIR)/eco/rtl/*/*.sv $(CURDIR)/eco/tb/*.svh) \
	$(CURDIR)/eco/aging.patch

$(AGING)/src/applied: $(AGING_INPUTS)
	rm -rf $(AGING)/src
	mkdir -p $(AGING)/src
	cp -r rtl model tb $(AGING)/src/
	patch -d $(AGING)/src -p1 --fuzz=0 --no-backup-if-mismatch -s < eco/aging.patch
	cp -r eco/rtl/. $(AGING)/src/rtl/
	cp -r eco/tb/. $(AGING)/src/tb/
	touch $@

AGING_SLICE_SOURCES = $(wildcard $(AGING)/src/rtl/lib/*.sv) $(wildcard $(AGING)/src/rtl/slice/*.sv)

# the benches that make builds with Verilator, outside the sign-off: each is
# verilated with the model's functions split into pieces of at most 1,000
# statements and one C++ file for each piece of output, then compiled at -O1,
# as the sign-off builds its bench, but for the one file that holds the bench's
# initial process, which scripts/bench_build.mk compiles without optimization
VERILATOR_BENCH := verilator --cc --main --exe --timing -Wno-fatal --top-module norwood_voq_tb -Itb \
	--output-split-cfuncs 1000 --output-groups 0
BENCH_BUILD := $(CURDIR)/scripts/bench_build.mk
bench_compile = $(MAKE) --no-print-directory -C $(1) -f Vnorwood_voq_tb.mk -f $(BENCH_BUILD) -j $(THREADS) \
	OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=

# the bench of revision aging, built as the base bench is, with the clock gate's model
AGING_TESTS ?= aging_refill aging_wait aging_limits aging_renew aging_reach workload reset backpressure config fill empty closes bursts race layouts review random

$(AGING)/bench/Vnorwood_voq_tb: $(AGING)/src/applied sim/fakeram_256x128.v sim/fakeregfile_128x64.v scripts/scan_shift_icg.v \
		$(BENCH_BUILD)
	cd $(AGING)/src && $(VERILATOR_BENCH) -j $(THREADS) \
		-Mdir $(AGING)/bench $(CURDIR)/scripts/scan_shift_icg.v $(CURDIR)/sim/*.v \
		rtl/lib/*.sv rtl/slice/*.sv rtl/top/*.sv model/voq_model_pkg.sv tb/voq_scoreboard_pkg.sv tb/norwood_voq_tb.sv \
		> $(AGING)/bench_build.log 2>&1 || { tail -20 $(AGING)/bench_build.log; exit 1; }
	$(call bench_compile,$(AGING)/bench) >> $(AGING)/bench_build.log 2>&1 || { tail -20 $(AGING)/bench_build.log; exit 1; }

# each run keeps its log; the summary counts runs whose log ends in a pass,
# and the target fails unless every run passes
.PHONY: aging-src aging-bench aging-synth
aging-src: $(AGING)/src/applied

aging-bench: $(AGING)/bench/Vnorwood_voq_tb
	rm -rf $(AGING)/runs
	mkdir -p $(AGING)/runs
	for test in $(AGING_TESTS); do \
		timeout 1800 $< +test=$$test > $(AGING)/runs/$$test.log 2>&1; \
		echo "aging $$test: $$(grep -E '^BENCH (PASS|FAIL)' $(AGING)/runs/$$test.log | tail -1 | grep . || echo 'BENCH FAIL no result')"; \
	done | tee $(AGING)/runs/summary.txt
	@passed=$$(grep -c 'BENCH PASS' $(AGING)/runs/summary.txt); failed=$$(grep -vc 'BENCH PASS' $(AGING)/runs/summary.txt); \
	echo "aging bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $(words $(AGING_TESTS)) ]

# the enqueue rate beside open-word reads, which the sign-off's runs leave out: the base bench
# built as the aging bench is, run with +test=open_reads_rate; it fails only on the bench's own
# checks, and its figure is printed without a bound
OPEN_READS := $(BUILD)/open_reads_rate

$(OPEN_READS)/Vnorwood_voq_tb: $(wildcard $(CURDIR)/rtl/*/*.sv $(CURDIR)/model/*.sv $(CURDIR)/tb/*.sv) \
		sim/fakeram_256x128.v sim/fakeregfile_128x64.v scripts/scan_shift_icg.v $(BENCH_BUILD)
	mkdir -p $(OPEN_READS)
	$(VERILATOR_BENCH) -j $(THREADS) \
		-Mdir $(OPEN_READS) scripts/scan_shift_icg.v sim/*.v \
		rtl/lib/*.sv rtl/slice/*.sv rtl/top/*.sv model/voq_model_pkg.sv tb/voq_scoreboard_pkg.sv tb/norwood_voq_tb.sv \
		> $(OPEN_READS)/build.log 2>&1 || { tail -20 $(OPEN_READS)/build.log; exit 1; }
	$(call bench_compile,$(OPEN_READS)) >> $(OPEN_READS)/build.log 2>&1 || { tail -20 $(OPEN_READS)/build.log; exit 1; }

.PHONY: bench-open-reads-rate
bench-open-reads-rate: $(OPEN_READS)/Vnorwood_voq_tb
	timeout 1800 $< +test=open_reads_rate > $(OPEN_READS)/run.log 2>&1; \
	grep -E '^(FIGURE|BENCH (PASS|FAIL))' $(OPEN_READS)/run.log; \
	grep -q '^BENCH PASS' $(OPEN_READS)/run.log

# synthesis of the aging slice, the same ORFS synthesis as the base slice
aging-synth: $(AGING)/src/applied
	$(MAKE) --no-print-directory slice-synth REV=aging SLICE_SOURCES="$(AGING_SLICE_SOURCES)"

# outlines and pins of both revisions at both levels, compared on the DEF of
# each floorplan; revision aging's top is floorplanned on the base slice's
# placed views, as its outline follows the slice's, which the slice's own
# comparison holds equal in both revisions
AGING_TOP_SOURCES = $(wildcard $(AGING)/src/rtl/lib/*.sv) $(wildcard $(AGING)/src/rtl/top/*.sv) \
	$(wildcard $(AGING)/src/rtl/slice/*.sv)
BASE_SLICE_VIEWS = $(BUILD)/voq_slice/base/views

$(SLICE)/2_floorplan.def: $(SLICE)/2_floorplan.odb scripts/floorplan_def.tcl
	$(call STAGE,voq_slice,floorplan_def) scripts/floorplan_def.tcl

$(TOP)/2_floorplan.def: $(TOP)/2_floorplan.odb scripts/floorplan_def.tcl
	$(call STAGE,norwood_voq,floorplan_def) scripts/floorplan_def.tcl

.PHONY: slice-floorplan-def top-floorplan-def aging-slice-def aging-top-def compare-def
slice-floorplan-def: $(SLICE)/2_floorplan.def
top-floorplan-def: $(TOP)/2_floorplan.def

aging-slice-def: $(AGING)/src/applied
	$(MAKE) --no-print-directory slice-floorplan-def REV=aging SLICE_SOURCES="$(AGING_SLICE_SOURCES)"

aging-top-def: $(AGING)/src/applied
	$(MAKE) --no-print-directory $(BASE_SLICE_VIEWS)/voq_slice.lef REV=base
	$(MAKE) --no-print-directory top-floorplan-def REV=aging TOP_SOURCES="$(AGING_TOP_SOURCES)" \
		PLACED_SLICE_VIEWS=$(BASE_SLICE_VIEWS)

compare-def:
	@status=0; for pair in slice:voq_slice top:norwood_voq; do \
		level=$${pair#*:}; \
		{ $(MAKE) --no-print-directory $${pair%:*}-floorplan-def REV=base && $(MAKE) --no-print-directory aging-$${pair%:*}-def; } \
			|| { echo "outline and pins: FAIL, the floorplan DEFs of $$level were not both built"; status=1; continue; }; \
		tclsh scripts/compare_def.tcl $(BUILD)/$$level/base/2_floorplan.def $(BUILD)/$$level/aging/2_floorplan.def || status=1; \
	done; exit $$status


include ci.mk
include tests/cases.mk
