ifeq ($(origin LAYOUT),undefined)
include tools/tools.mk
endif

# The tile's cell name. Each product builds under its own name, from its own design file and constraints, into its own
# folder. The layout scripts and the checks read it from the environment.
TILE_CELL ?= lugenda_tile
export TILE_CELL

# ENGINES, when given, overrides the tile's own default.
ENGINES ?=
TILE_RTL_FILES ?= $(shell $(or $(PYTHON),python3) -c 'import json; print(" ".join(json.load(open("designs/$(TILE_CELL).json"))["files"]))')

# A product's constraints read the base tile's beside them.
TILE_SDC = constraints/$(TILE_CELL).func.sdc
TILE_SHIFT_SDC = constraints/$(TILE_CELL).shift.sdc
TILE_SDC_FILES = $(strip constraints/lugenda_common.sdc constraints/lugenda_tile.sdc constraints/lugenda_tile.func.sdc \
                 $(filter-out constraints/lugenda_tile.func.sdc,$(TILE_SDC)) /opt/signoff/sdc.tcl)
TILE_SHIFT_SDC_FILES = $(strip constraints/lugenda_tile.shift.sdc \
                       $(filter-out constraints/lugenda_tile.shift.sdc,$(TILE_SHIFT_SDC)))

# HOLD MARGINS
# Hold is repaired to a margin in ps over the constraints' uncertainty, and on the routed tile to that margin plus the
# correlation, by which sign-off's extraction reads hold worse than the router's. Release 1.0's tile takes 16 ps, for
# its aging ECO's 10 ps and the 4 to 6 ps that a block loses in flat timing, and a correlation of 3.5 ps measured on
# its own trees (runs/012). The 128-channel tile's constraints carry the 10 ps already, so its margin is the flat
# timing loss alone. On its own trees sign-off's extraction read hold at FF worse by 0.5 ps at the median, 1.7 ps at
# the 99th percentile and 2.0 ps at worst (3,743 endpoints under 20 ps).
HOLD_MARGIN_lugenda_tile = 16
HOLD_CORRELATION_lugenda_tile = 3.5
HOLD_MARGIN_lugenda_tile_e2 = 6
HOLD_CORRELATION_lugenda_tile_e2 = 2.0
TILE_HOLD_MARGIN ?= $(HOLD_MARGIN_$(TILE_CELL))
TILE_HOLD_CORRELATION ?= $(HOLD_CORRELATION_$(TILE_CELL))

TILE_BUILD = build/$(TILE_CELL)
TILE_SYNTH = $(TILE_BUILD)/synth
TILE_FLOORPLAN = $(TILE_BUILD)/floorplan
TILE_PLACE = $(TILE_BUILD)/place
TILE_CTS = $(TILE_BUILD)/cts
TILE_ROUTE = $(TILE_BUILD)/route
TILE_ECO = $(TILE_BUILD)/eco
TILE_FINAL = $(TILE_BUILD)/final

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile eco-tile views-tile equivalence-tile early-tile content-check

synth-tile: $(TILE_SYNTH)/$(TILE_CELL).v
floorplan-tile: $(TILE_FLOORPLAN)/2_6_scan_swap.odb
place-tile: $(TILE_PLACE)/3_5_detail_place.odb
cts-tile: $(TILE_CTS)/4_2_repair.odb
route-tile: $(TILE_ROUTE)/5_2_detail_route.odb $(TILE_ECO)/5_3_hold_eco.odb $(TILE_FINAL)/$(TILE_CELL).gds
eco-tile: $(TILE_ECO)/5_3_hold_eco.odb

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

$(TILE_SYNTH)/$(TILE_CELL).v: $(TILE_SYNTH)/inputs.sha256
	rm -f $@
	DESIGN=$(TILE_CELL) RESULTS_DIR=$(@D) SDC_FILE=$(TILE_SDC) THREADS=$(THREADS) \
	PARAMETERS="$(if $(ENGINES),ENGINES=$(ENGINES))" RTL_FILES="$(TILE_RTL_FILES)" \
	$(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

# FLOORPLAN
TILE_FLOORPLAN_SCRIPTS = flow/libraries.tcl flow/constraints.tcl flow/parasitics.tcl flow/lugenda_tile.floorplan.tcl \
                         flow/power_grid.tcl flow/scan_swap.tcl flow/supply_check.tcl

$(TILE_FLOORPLAN)/inputs.sha256: $(TILE_SYNTH)/$(TILE_CELL).v content-check
	$(call content_stamp,$< $(TILE_SDC_FILES) $(TILE_FLOORPLAN_SCRIPTS) tools/tools.mk)

$(TILE_FLOORPLAN)/2_6_scan_swap.odb: $(TILE_FLOORPLAN)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) NETLIST=$(TILE_SYNTH)/$(TILE_CELL).v SDC_FILE=$(TILE_SDC) THREADS=$(THREADS) \
	$(LAYOUT) flow/lugenda_tile.floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	cat $(@D)/floorplan.rpt

# PLACEMENT
TILE_PLACE_SCRIPTS = flow/libraries.tcl flow/constraints.tcl flow/parasitics.tcl flow/lugenda_tile.place.tcl \
                     flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/macro_clocks.tcl flow/supply_check.tcl \
                     flow/picture.tcl

$(TILE_PLACE)/inputs.sha256: $(TILE_FLOORPLAN)/2_6_scan_swap.odb content-check
	$(call content_stamp,$< $(TILE_SDC_FILES) $(TILE_PLACE_SCRIPTS) tools/tools.mk)

$(TILE_PLACE)/3_5_detail_place.odb: $(TILE_PLACE)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) FLOORPLAN_DB=$(TILE_FLOORPLAN)/2_6_scan_swap.odb SDC_FILE=$(TILE_SDC) \
	THREADS=$(THREADS) \
	$(LAYOUT) flow/lugenda_tile.place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; exit 1; }
	LAYOUT_DEF=$(@D)/3_5_detail_place.def IMAGE=$(@D)/$(TILE_CELL).png \
	$(VIEWER) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	cat $(@D)/place_slack.rpt

# CLOCK TREE
TILE_CTS_SCRIPTS = flow/corners.tcl flow/constraints.tcl flow/parasitics.tcl flow/lugenda_tile.cts.tcl \
                   flow/macro_clock_tree.tcl flow/timing_report.tcl flow/supply_check.tcl

$(TILE_CTS)/inputs.sha256: $(TILE_PLACE)/3_5_detail_place.odb content-check
	$(call content_stamp,$< $(TILE_SDC_FILES) $(TILE_CTS_SCRIPTS) tools/tools.mk \
	    tools/layout_options.tcl,HOLD_MARGIN=$(TILE_HOLD_MARGIN))

$(TILE_CTS)/4_2_repair.odb: $(TILE_CTS)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) PLACE_DB=$(TILE_PLACE)/3_5_detail_place.odb SDC_FILE=$(TILE_SDC) \
	HOLD_MARGIN=$(TILE_HOLD_MARGIN) THREADS=$(THREADS) \
	$(LAYOUT) flow/lugenda_tile.cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }
	cat $(@D)/cts_clocks.rpt $(@D)/cts.slack.rpt

# ROUTING
# The stage stops at global routing when the routes overflow or the timing there is far from met. Each mode is then
# timed on its own, as sign-off does, from the extracted parasitics.
TILE_ROUTE_SCRIPTS = flow/corners.tcl flow/constraints.tcl flow/parasitics.tcl flow/lugenda_tile.route.tcl \
                     flow/lugenda_tile.timing.tcl flow/timing_report.tcl flow/supply_check.tcl flow/picture.tcl

$(TILE_ROUTE)/inputs.sha256: $(TILE_CTS)/4_2_repair.odb content-check
	$(call content_stamp,$< $(TILE_SDC_FILES) $(TILE_SHIFT_SDC_FILES) $(TILE_ROUTE_SCRIPTS) tools/tools.mk \
	    tools/layout_options.tcl,HOLD_MARGIN=$(TILE_HOLD_MARGIN))

$(TILE_ROUTE)/5_2_detail_route.odb: $(TILE_ROUTE)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) TREE_DB=$(TILE_CTS)/4_2_repair.odb SDC_FILE=$(TILE_SDC) \
	HOLD_MARGIN=$(TILE_HOLD_MARGIN) THREADS=$(THREADS) \
	$(LAYOUT) flow/lugenda_tile.route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	for mode in func shift; do \
	    LAYOUT_DB=$(@D)/5_2_detail_route.odb SPEF=$(@D)/$(TILE_CELL).spef SDC_FILE=constraints/$(TILE_CELL).$$mode.sdc \
	    REPORT=$(@D)/$$mode THREADS=$(THREADS) $(LAYOUT) flow/lugenda_tile.timing.tcl > $(@D)/$$mode.log 2>&1 \
	        || { tail -20 $(@D)/$$mode.log; exit 1; }; \
	done
	LAYOUT_DEF=$(@D)/$(TILE_CELL).def IMAGE=$(@D)/$(TILE_CELL).png \
	$(VIEWER) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	cat $(@D)/route.rpt $(@D)/global_repair.slack.rpt
	for mode in func shift; do echo "$$mode, extracted"; cat $(@D)/$$mode.slack.rpt; done

# HOLD ECO
# Hold repair on the routed tile, on extracted parasitics, to the margin that detailed routing moved a few endpoints
# away from, and past it by the correlation. Each mode is then timed again from the new extraction.
TILE_ECO_SCRIPTS = flow/corners.tcl flow/constraints.tcl flow/parasitics.tcl flow/lugenda_tile.eco.tcl \
                   flow/lugenda_tile.timing.tcl flow/timing_report.tcl flow/supply_check.tcl flow/picture.tcl

$(TILE_ECO)/inputs.sha256: $(TILE_ROUTE)/5_2_detail_route.odb content-check
	$(call content_stamp,$< $(TILE_ROUTE)/$(TILE_CELL).spef $(TILE_SDC_FILES) $(TILE_SHIFT_SDC_FILES) \
	    $(TILE_ECO_SCRIPTS) tools/tools.mk \
	    tools/layout_options.tcl,HOLD_MARGIN=$(TILE_HOLD_MARGIN) HOLD_CORRELATION=$(TILE_HOLD_CORRELATION))

$(TILE_ECO)/5_3_hold_eco.odb: $(TILE_ECO)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) ROUTED_DB=$(TILE_ROUTE)/5_2_detail_route.odb SPEF=$(TILE_ROUTE)/$(TILE_CELL).spef \
	SDC_FILE=$(TILE_SDC) HOLD_MARGIN=$(TILE_HOLD_MARGIN) HOLD_CORRELATION=$(TILE_HOLD_CORRELATION) \
	THREADS=$(THREADS) \
	$(LAYOUT) flow/lugenda_tile.eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }
	for mode in func shift; do \
	    LAYOUT_DB=$@ SPEF=$(@D)/$(TILE_CELL).spef SDC_FILE=constraints/$(TILE_CELL).$$mode.sdc \
	    REPORT=$(@D)/$$mode THREADS=$(THREADS) $(LAYOUT) flow/lugenda_tile.timing.tcl > $(@D)/$$mode.log 2>&1 \
	        || { tail -20 $(@D)/$$mode.log; exit 1; }; \
	done
	LAYOUT_DEF=$(@D)/$(TILE_CELL).def IMAGE=$(@D)/$(TILE_CELL).png \
	$(VIEWER) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	cat $(@D)/eco.rpt
	for mode in func shift; do echo "$$mode, extracted"; cat $(@D)/$$mode.slack.rpt $(@D)/$$mode.eco.rpt; done

# GDS
# The routed DEF with the kit's cell layouts. The SRAM macros have no layout in the kit and stay empty cells.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
TILE_CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                 $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
TILE_CELL_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TILE_FINAL)/$(TILE_CELL).gds: $(TILE_ECO)/5_3_hold_eco.odb flow/stream_gds.py
	mkdir -p $(@D)
	rm -f $@
	$(STREAM) flow/stream_gds.py --def $(TILE_ECO)/$(TILE_CELL).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(TILE_CELL_LEFS)) $(addprefix --gds ,$(TILE_CELL_GDS)) --allow-empty 'fake.*' \
	    --out $@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	tail -3 $(@D)/stream.log

# TIMING VIEWS AND ABSTRACT
# From the routed tile and its extracted parasitics, one session a corner. The views read a copy of the constraints
# without the inputs' driving cell.
TILE_VIEWS = $(TILE_BUILD)/views
TILE_VIEW_SDC = $(TILE_VIEWS)/$(TILE_SDC)

views-tile: $(TILE_VIEWS)/$(TILE_CELL).lef $(TILE_VIEWS)/$(TILE_CELL)_slow.lib $(TILE_VIEWS)/$(TILE_CELL)_typical.lib \
            $(TILE_VIEWS)/$(TILE_CELL)_fast.lib

$(TILE_VIEWS)/inputs.sha256: $(TILE_ECO)/5_3_hold_eco.odb content-check
	$(call content_stamp,$(TILE_ECO)/5_3_hold_eco.odb $(TILE_ECO)/$(TILE_CELL).spef $(TILE_SDC_FILES) \
	    flow/lugenda_tile.views.tcl tools/tools.mk)

$(TILE_VIEW_SDC): $(TILE_VIEWS)/inputs.sha256
	mkdir -p $(@D)
	for file in $(notdir $(filter %.sdc,$(TILE_SDC_FILES))); do \
	    sed '/set_driving_cell/d' constraints/$$file > $(@D)/$$file || exit 1; \
	done
	! grep -q set_driving_cell $(@D)/*.sdc

define tile_view
	rm -f $(TILE_VIEWS)/$(TILE_CELL)_$(1).lib
	RESULTS_DIR=$(TILE_VIEWS) CORNER=$(1) LAYOUT_DB=$(TILE_ECO)/5_3_hold_eco.odb \
	SPEF=$(TILE_ECO)/$(TILE_CELL).spef VIEW_SDC=$(TILE_VIEW_SDC) \
	THREADS=$(THREADS) $(LAYOUT) flow/lugenda_tile.views.tcl > $(TILE_VIEWS)/$(1).log 2>&1 \
	    || { tail -20 $(TILE_VIEWS)/$(1).log; exit 1; }
endef

$(TILE_VIEWS)/$(TILE_CELL).lef $(TILE_VIEWS)/$(TILE_CELL)_slow.lib &: $(TILE_VIEW_SDC)
	$(call tile_view,slow)

$(TILE_VIEWS)/$(TILE_CELL)_typical.lib: $(TILE_VIEW_SDC)
	$(call tile_view,typical)

$(TILE_VIEWS)/$(TILE_CELL)_fast.lib: $(TILE_VIEW_SDC)
	$(call tile_view,fast)

# EQUIVALENCE
# The last netlist of the flow, stitched and without the scan outputs, against the RTL with scan_en held at 0. The
# checker refuses paths through the build link and inputs in its own folder, so it runs in the real folder with its
# inputs one below. Only a proof passes.
TILE_EQUIVALENCE = $(TILE_BUILD)/equivalence
LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TILE_LIBERTY = $(foreach flavour,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                   $(firstword $(wildcard $(LIBERTY_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))) \
               $(LIBERTY_DIR)/fakeram_256x128.lib $(LIBERTY_DIR)/fakeregfile_32x46.lib

equivalence-tile: $(TILE_EQUIVALENCE)/equivalence.rpt

$(TILE_EQUIVALENCE)/inputs.sha256: $(TILE_PLACE)/3_5_detail_place.odb content-check
	$(call content_stamp,$(TILE_PLACE)/3_5_detail_place.odb $(TILE_SYNTH)/$(TILE_CELL).v $(TILE_RTL_FILES) \
	    flow/lugenda_tile.netlist.tcl tools/tools.mk $(EQUIVALENCE_JOB))

$(TILE_EQUIVALENCE)/equivalence.rpt: $(TILE_EQUIVALENCE)/inputs.sha256
	rm -rf $(@D)/inputs $@
	mkdir -p $(@D)/inputs
	LAYOUT_DB=$(TILE_PLACE)/3_5_detail_place.odb NETLIST=$(@D)/inputs/netlist.v THREADS=$(THREADS) \
	$(LAYOUT) flow/lugenda_tile.netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	$(call EQUIVALENCE_REFERENCE,$(TILE_CELL),$(TILE_LIBERTY),fakeram_256x128 fakeregfile_32x46,scan_out, \
	    $(@D)/inputs/reference.v,$(TILE_RTL_FILES)) > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }
	cp -r $(TILE_SYNTH)/stages $(@D)/inputs/stages
	libraries=$$(printf "'%s', " $(TILE_LIBERTY)); \
	sed -e "s|@TOP@|$(TILE_CELL)|g" -e "s|@CLOCK@|clk|" -e "s|@THREADS@|$(THREADS)|" -e "s|@LIBERTY@|$${libraries%, }|" \
	    $(EQUIVALENCE_JOB) > $(@D)/job.yaml
	cd $$(realpath $(@D)) && start=$$(date +%s) && \
	{ $(EQUIVALENCE) job.yaml > check.log 2>&1; status=$$?; } ; \
	printf "exit status %d after %d s\n%s\n" $$status $$(( $$(date +%s) - start )) "$$(tail -1 check.log)" \
	    > equivalence.new; \
	cat equivalence.new; \
	if [ $$status -ne 0 ]; then tail -20 check.log; exit 1; fi; \
	mv equivalence.new equivalence.rpt

# EARLY SIGN-OFF
# Constraints, exceptions and taps on the placed tile. Its best verdict is SIGNOFF PARTIAL.
early-tile: $(TILE_PLACE)/3_5_detail_place.odb
	signoff run signoff/$(TILE_CELL).toml --early $(TILE_PLACE)/3_5_detail_place.def --out build/signoff/early_$(TILE_CELL:lugenda_%=%)
