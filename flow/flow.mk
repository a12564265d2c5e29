ifeq ($(origin LAYOUT),undefined)
include tools/tools.mk
endif

# ENGINES, when given, overrides the tile's own default.
ENGINES ?=
TILE_RTL_FILES ?= $(shell $(or $(PYTHON),python3) -c 'import json; print(" ".join(json.load(open("designs/lugenda_tile.json"))["files"]))')
TILE_SDC_FILES = constraints/lugenda_common.sdc constraints/lugenda_tile.sdc constraints/lugenda_tile.func.sdc \
                 /opt/signoff/sdc.tcl

TILE_BUILD = build/lugenda_tile
TILE_SYNTH = $(TILE_BUILD)/synth
TILE_FLOORPLAN = $(TILE_BUILD)/floorplan
TILE_PLACE = $(TILE_BUILD)/place

.PHONY: synth-tile floorplan-tile place-tile content-check

synth-tile: $(TILE_SYNTH)/lugenda_tile.v
floorplan-tile: $(TILE_FLOORPLAN)/2_6_scan_swap.odb
place-tile: $(TILE_PLACE)/3_5_detail_place.odb

# A stage runs again when the content of its inputs changes, not their dates. Its stamp holds the inputs' sums and
# settings, and is rewritten only when these differ from the last run.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(TILE_SYNTH)/inputs.sha256: content-check
	$(call content_stamp,$(TILE_RTL_FILES) $(TILE_SDC_FILES) $(TOOL_FILES),ENGINES=$(ENGINES) RTL=$(TILE_RTL_FILES))

$(TILE_SYNTH)/lugenda_tile.v: $(TILE_SYNTH)/inputs.sha256
	rm -f $@
	DESIGN=lugenda_tile RESULTS_DIR=$(@D) SDC_FILE=constraints/lugenda_tile.func.sdc THREADS=$(THREADS) \
	PARAMETERS="$(if $(ENGINES),ENGINES=$(ENGINES))" RTL_FILES="$(TILE_RTL_FILES)" \
	$(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

# FLOORPLAN
TILE_FLOORPLAN_SCRIPTS = flow/libraries.tcl flow/constraints.tcl flow/parasitics.tcl flow/lugenda_tile.floorplan.tcl \
                         flow/power_grid.tcl flow/scan_swap.tcl flow/supply_check.tcl

$(TILE_FLOORPLAN)/inputs.sha256: $(TILE_SYNTH)/lugenda_tile.v content-check
	$(call content_stamp,$< $(TILE_SDC_FILES) $(TILE_FLOORPLAN_SCRIPTS) tools/tools.mk)

$(TILE_FLOORPLAN)/2_6_scan_swap.odb: $(TILE_FLOORPLAN)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) NETLIST=$(TILE_SYNTH)/lugenda_tile.v SDC_FILE=constraints/lugenda_tile.func.sdc THREADS=$(THREADS) \
	$(LAYOUT) flow/lugenda_tile.floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	cat $(@D)/floorplan.rpt

# PLACEMENT
TILE_PLACE_SCRIPTS = flow/libraries.tcl flow/constraints.tcl flow/parasitics.tcl flow/lugenda_tile.place.tcl \
                     flow/scan_stitch.tcl flow/supply_check.tcl flow/picture.tcl

$(TILE_PLACE)/inputs.sha256: $(TILE_FLOORPLAN)/2_6_scan_swap.odb content-check
	$(call content_stamp,$< $(TILE_SDC_FILES) $(TILE_PLACE_SCRIPTS) tools/tools.mk)

$(TILE_PLACE)/3_5_detail_place.odb: $(TILE_PLACE)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) FLOORPLAN_DB=$(TILE_FLOORPLAN)/2_6_scan_swap.odb SDC_FILE=constraints/lugenda_tile.func.sdc \
	THREADS=$(THREADS) \
	$(LAYOUT) flow/lugenda_tile.place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	LAYOUT_DEF=$(@D)/3_5_detail_place.def IMAGE=$(@D)/lugenda_tile.png \
	$(VIEWER) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	cat $(@D)/place_slack.rpt
