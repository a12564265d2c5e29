# Top-level floorplan and placement, with the tiles as fixed macros. The top-level Makefile includes this file from the
# repository's root, after flow/flow.mk.
ifeq ($(origin content_stamp),undefined)
include flow/flow.mk
endif

TOP_BUILD ?= build/lugenda_cst
TOP_NETLIST ?= $(TOP_BUILD)/synth/synth.v
TILE_VIEWS ?= build/lugenda_tile/views
TOP_TILE_LEF ?= $(TILE_VIEWS)/lugenda_tile.lef
TOP_TILE_LIB ?= $(TILE_VIEWS)/lugenda_tile_slow.lib
TOP_SDC = constraints/lugenda_cst.func.sdc
TOP_SDC_FILES = constraints/lugenda_common.sdc constraints/lugenda_cst.sdc $(TOP_SDC) /opt/signoff/sdc.tcl

TOP_FLOORPLAN = $(TOP_BUILD)/floorplan
TOP_PLACE = $(TOP_BUILD)/place

.PHONY: floorplan-top place-top

floorplan-top: $(TOP_FLOORPLAN)/2_6_scan_swap.odb
place-top: $(TOP_PLACE)/3_5_detail_place.odb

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
                    flow/top/layers.tcl flow/top/place.tcl flow/top/scan_stitch.tcl flow/top/picture.tcl

$(TOP_PLACE)/inputs.sha256: $(TOP_FLOORPLAN)/2_6_scan_swap.odb content-check
	$(call content_stamp,$< $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_SDC_FILES) $(TOP_PLACE_SCRIPTS) tools/tools.mk)

$(TOP_PLACE)/3_5_detail_place.odb: $(TOP_PLACE)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) FLOORPLAN_DB=$(TOP_FLOORPLAN)/2_6_scan_swap.odb TILE_LIB=$(TOP_TILE_LIB) SDC_FILE=$(TOP_SDC) \
	THREADS=$(THREADS) \
	$(LAYOUT) flow/top/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	LAYOUT_DEF=$(@D)/3_5_detail_place.def TILE_LEF=$(TOP_TILE_LEF) IMAGE=$(@D)/lugenda_cst.png \
	$(VIEWER) flow/top/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	cat $(@D)/place_cells.rpt $(@D)/place_slack.rpt
