ifeq ($(origin content_stamp),undefined)
include flow/flow.mk
endif

TOP_BUILD ?= build/lugenda_cst
TOP_SYNTH = $(TOP_BUILD)/synth
TOP_FLOORPLAN = $(TOP_BUILD)/floorplan
TOP_PLACE = $(TOP_BUILD)/place
TOP_NETLIST ?= $(TOP_SYNTH)/lugenda_cst.v

# The tile's abstract and slow view come from its own flow (views-tile). A trial against another abstract sets
# TOP_TILE_LEF and TOP_TILE_LIB.
TOP_TILE_LEF ?= build/lugenda_tile/views/lugenda_tile.lef
TOP_TILE_LIB ?= build/lugenda_tile/views/lugenda_tile_slow.lib

TOP_RTL_FILES ?= $(shell $(or $(PYTHON),python3) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC = constraints/lugenda_cst.func.sdc
TOP_SDC_FILES = constraints/lugenda_common.sdc constraints/lugenda_cst.sdc $(TOP_SDC) /opt/signoff/sdc.tcl

.PHONY: synth-top floorplan-top place-top early-top

synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_FLOORPLAN)/2_6_scan_swap.odb
place-top: $(TOP_PLACE)/3_6_func_slack.rpt $(TOP_PLACE)/3_6_shift_slack.rpt $(TOP_PLACE)/lugenda_cst.png

# SYNTHESIS
# The tiles stay black boxes. Their slow view is read once it exists, so that paths to and from their pins are timed.
TOP_BLOCK_LIBS = $(wildcard $(TOP_TILE_LIB))

$(TOP_SYNTH)/inputs.sha256: content-check
	$(call content_stamp,$(TOP_RTL_FILES) $(TOP_SDC_FILES) $(TOP_BLOCK_LIBS) $(TOOL_FILES),RTL=$(TOP_RTL_FILES))

$(TOP_SYNTH)/lugenda_cst.v: $(TOP_SYNTH)/inputs.sha256
	rm -f $@
	DESIGN=lugenda_cst RESULTS_DIR=$(@D) SDC_FILE=$(TOP_SDC) THREADS=$(THREADS) \
	BLACK_BOXES=lugenda_tile BLOCK_LIBS="$(TOP_BLOCK_LIBS)" RTL_FILES="$(TOP_RTL_FILES)" \
	$(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

# FLOORPLAN
TOP_FLOORPLAN_SCRIPTS = flow/libraries.tcl flow/parasitics.tcl flow/scan_swap.tcl \
                        flow/top/floorplan.tcl flow/top/layers.tcl flow/top/power_grid.tcl

$(TOP_FLOORPLAN)/inputs.sha256: $(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_TILE_LIB) content-check
	$(call content_stamp,$(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_SDC_FILES) $(TOP_FLOORPLAN_SCRIPTS) \
	    tools/tools.mk)

$(TOP_FLOORPLAN)/2_6_scan_swap.odb: $(TOP_FLOORPLAN)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) NETLIST=$(TOP_NETLIST) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) SDC_FILE=$(TOP_SDC) \
	THREADS=$(THREADS) \
	$(LAYOUT) flow/top/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	cat $(@D)/floorplan.rpt

# PLACEMENT
TOP_PLACE_SCRIPTS = flow/libraries.tcl flow/parasitics.tcl flow/supply_check.tcl \
                    flow/top/layers.tcl flow/top/place.tcl flow/top/scan_stitch.tcl

$(TOP_PLACE)/inputs.sha256: $(TOP_FLOORPLAN)/2_6_scan_swap.odb content-check
	$(call content_stamp,$< $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_SDC_FILES) $(TOP_PLACE_SCRIPTS) tools/tools.mk)

$(TOP_PLACE)/3_5_detail_place.odb: $(TOP_PLACE)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) FLOORPLAN_DB=$(TOP_FLOORPLAN)/2_6_scan_swap.odb TILE_LIB=$(TOP_TILE_LIB) SDC_FILE=$(TOP_SDC) \
	THREADS=$(THREADS) \
	$(LAYOUT) flow/top/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	cat $(@D)/place_cells.rpt $(@D)/place_slack.rpt

# CLOCK TREE ESTIMATE
# A tree built on a copy of the placed top, which is timed in both modes with the clocks propagated through it.
TOP_TIMING_SCRIPTS = flow/libraries.tcl flow/parasitics.tcl flow/top/layers.tcl

$(TOP_PLACE)/3_6_clock_estimate.odb: $(TOP_PLACE)/3_5_detail_place.odb flow/top/clock_estimate.tcl $(TOP_TIMING_SCRIPTS)
	rm -f $@
	RESULTS_DIR=$(@D) PLACED_DB=$< TILE_LIB=$(TOP_TILE_LIB) SDC_FILE=$(TOP_SDC) THREADS=$(THREADS) \
	$(LAYOUT) flow/top/clock_estimate.tcl > $(@D)/clock_estimate.log 2>&1 || { tail -20 $(@D)/clock_estimate.log; exit 1; }

$(TOP_PLACE)/3_6_%_slack.rpt: $(TOP_PLACE)/3_6_clock_estimate.odb flow/top/timing.tcl $(TOP_TIMING_SCRIPTS) \
                              $(TOP_SDC_FILES) constraints/lugenda_cst.%.sdc
	rm -f $@
	RESULTS_DIR=$(@D) LAYOUT_DB=$< TILE_LIB=$(TOP_TILE_LIB) SDC_FILE=constraints/lugenda_cst.$*.sdc \
	REPORT_PREFIX=3_6_$* THREADS=$(THREADS) \
	$(LAYOUT) flow/top/timing.tcl > $(@D)/timing_$*.log 2>&1 || { tail -20 $(@D)/timing_$*.log; exit 1; }
	@echo "$* mode, slow corner, clock tree estimate"
	@cat $@

# PICTURE
$(TOP_PLACE)/lugenda_cst.png: $(TOP_PLACE)/3_5_detail_place.odb flow/top/picture.tcl
	LAYOUT_DEF=$(TOP_PLACE)/3_5_detail_place.def TILE_LEF=$(TOP_TILE_LEF) IMAGE=$@ \
	$(VIEWER) flow/top/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# EARLY SIGN-OFF
# Constraints and taps on the placed top, or on the synthesized netlist while the top is not placed.
TOP_EARLY_INPUT = $(or $(wildcard $(TOP_PLACE)/3_5_detail_place.def),$(TOP_NETLIST))

early-top: $(TOP_NETLIST)
	signoff run signoff/lugenda_cst.toml -j $(THREADS) --early $(TOP_EARLY_INPUT) --out build/signoff/early_cst
