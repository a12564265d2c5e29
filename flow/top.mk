ifeq ($(origin content_stamp),undefined)
include flow/flow.mk
endif

# PRODUCT
# Release 1.0 by default. The 128-channel derivative is built with
#   TILE_CELL=lugenda_tile_e2 TOP_NAME=lugenda_cst_e2 TOP_DESIGN=designs/lugenda_cst_e2.json
# The top module is lugenda_cst in both. TOP_NAME is the sign-off name, which also names the build folder and the
# constraints.
TILE_CELL ?= lugenda_tile
TOP_NAME ?= lugenda_cst
TOP_DESIGN ?= design.json
TOP_BUILD ?= build/$(TOP_NAME)
TOP_SYNTH = $(TOP_BUILD)/synth
TOP_FLOORPLAN = $(TOP_BUILD)/floorplan
TOP_PLACE = $(TOP_BUILD)/place
TOP_CTS = $(TOP_BUILD)/cts
TOP_ROUTE = $(TOP_BUILD)/route
TOP_ECO = $(TOP_BUILD)/eco
TOP_FINAL = $(TOP_BUILD)/final
TOP_NETLIST ?= $(TOP_SYNTH)/lugenda_cst.v

# The tile's abstract, timing views and layout come from its own flow (views-tile). A trial against other views sets
# TOP_TILE_ABSTRACT, TOP_TILE_LIB and the others of the tile.
TOP_TILE_ABSTRACT ?= build/$(TILE_CELL)/views/$(TILE_CELL).lef
TOP_TILE_LEF = $(TOP_BUILD)/tile/$(TILE_CELL).lef
TOP_TILE_LIB ?= build/$(TILE_CELL)/views/$(TILE_CELL)_slow.lib
TOP_TILE_FAST_LIB ?= build/$(TILE_CELL)/views/$(TILE_CELL)_fast.lib
TOP_TILE_TYPICAL_LIB ?= build/$(TILE_CELL)/views/$(TILE_CELL)_typical.lib
TOP_TILE_GDS ?= build/$(TILE_CELL)/final/$(TILE_CELL).gds

TOP_RTL_FILES ?= $(shell $(or $(PYTHON),python3) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')
TOP_DEFINES ?= $(shell $(or $(PYTHON),python3) -c 'import json; \
    print(" ".join(f"{name}={value}" for name, value in json.load(open("$(TOP_DESIGN)")).get("defines", {}).items()))')

# A product's constraints may read release 1.0's and add to them, so both stand among the inputs.
TOP_SDC = constraints/$(TOP_NAME).func.sdc
TOP_SDC_FILES = constraints/lugenda_common.sdc constraints/lugenda_cst.sdc \
                $(sort constraints/lugenda_cst.func.sdc $(TOP_SDC)) /opt/signoff/sdc.tcl

# HOLD MARGINS
# Hold is repaired to a margin in ps over the constraints' uncertainty, and on the routed top to that margin plus the
# correlation, by which sign-off's extraction reads hold worse than the router's. Release 1.0's top takes 16 ps, for
# its aging ECO's 10 ps and the flat-timing loss, and a correlation of 6 ps measured on its own trees (runs/012). The
# derivative's constraints carry the 10 ps already, so its margin is the flat-timing loss alone. On the derivative's
# first routed top, sign-off's extraction read the 317 hold endpoints under 20 ps at FF 0.8 ps worse than the
# router's at the median, 4.4 ps at the 99th percentile and 7.1 ps at worst.
HOLD_MARGIN_lugenda_cst = 16
HOLD_CORRELATION_lugenda_cst = 6
HOLD_MARGIN_lugenda_cst_e2 = 6
HOLD_CORRELATION_lugenda_cst_e2 = 7
TOP_HOLD_MARGIN ?= $(HOLD_MARGIN_$(TOP_NAME))
TOP_HOLD_CORRELATION ?= $(HOLD_CORRELATION_$(TOP_NAME))

.PHONY: synth-top check-tile-cell floorplan-top place-top cts-top route-top eco-top early-top

synth-top: $(TOP_NETLIST)
check-tile-cell: $(TOP_SYNTH)/tile_cell.rpt
floorplan-top: $(TOP_FLOORPLAN)/2_6_scan_swap.odb
place-top: $(TOP_PLACE)/3_6_func_slack.rpt $(TOP_PLACE)/3_6_shift_slack.rpt $(TOP_PLACE)/lugenda_cst.png
cts-top: $(TOP_CTS)/4_2_repair.odb
route-top: $(TOP_ROUTE)/5_2_detail_route.odb $(TOP_ECO)/5_3_hold_eco.odb $(TOP_ECO)/timing.rpt $(TOP_ECO)/lugenda_cst.png \
           $(TOP_FINAL)/lugenda_cst.gds
eco-top: $(TOP_ECO)/5_3_hold_eco.odb $(TOP_ECO)/timing.rpt

# TILE ABSTRACT
# A copy of the tile's abstract with its M5 obstruction opened at every signal pin. The abstract covers the pins, and
# reaches 23 nm past the tile's edge, so the router reached no pin without a short. Each window keeps 72 nm, the M5
# spacing to wide metal, on both sides of its pin. The tile's own M5 near the pins is its straps, 96 nm and more from
# any pin.
$(TOP_TILE_LEF): $(TOP_TILE_ABSTRACT) flow/top/tile_abstract.py flow/top.mk
	mkdir -p $(@D)
	$(STREAM) flow/top/tile_abstract.py --lef $< --open M5:0.072 --out $@

# SYNTHESIS
# The tiles stay black boxes, timed by their slow view, so that paths to and from their pins are timed. The view is a
# prerequisite, so that a clean build synthesizes the top as a rebuild does.
TOP_BLOCK_LIBS = $(TOP_TILE_LIB)

$(TOP_SYNTH)/inputs.sha256: $(TOP_BLOCK_LIBS) content-check
	$(call content_stamp,$(TOP_RTL_FILES) $(TOP_SDC_FILES) $(TOP_BLOCK_LIBS) $(TOOL_FILES),RTL=$(TOP_RTL_FILES)$(if \
	    $(TOP_DEFINES), DEFINES=$(TOP_DEFINES)))

$(TOP_SYNTH)/lugenda_cst.v: $(TOP_SYNTH)/inputs.sha256
	rm -f $@
	DESIGN=lugenda_cst RESULTS_DIR=$(@D) SDC_FILE=$(TOP_SDC) THREADS=$(THREADS) \
	BLACK_BOXES=$(TILE_CELL) BLOCK_LIBS="$(TOP_BLOCK_LIBS)" RTL_FILES="$(TOP_RTL_FILES)"$(if $(TOP_DEFINES), \
	DEFINES="$(TOP_DEFINES)") \
	$(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

# TILE CELL CHECK
# Every tile instance of the netlist must be of the cell TILE_CELL, eight of them, and the abstract, the three timing
# views and the layout that the top is built with must hold that cell alone, with the pins that the netlist connects.
# The floorplan waits for it. Given the derivative's netlist with release 1.0's abstract, it failed on the abstract's
# cell, lugenda_tile against lugenda_tile_e2, and on the 19 bits of its tile sums against the netlist's 18.
TOP_TILE_VIEWS = $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_TYPICAL_LIB) $(TOP_TILE_FAST_LIB) $(TOP_TILE_GDS)

$(TOP_SYNTH)/tile_cell.rpt: $(TOP_NETLIST) $(TOP_TILE_VIEWS) flow/top/tile_cell_check.py
	rm -f $@
	$(STREAM) flow/top/tile_cell_check.py --netlist $(TOP_NETLIST) --cell $(TILE_CELL) --count 8 \
	    --lef $(TOP_TILE_LEF) $(addprefix --lib ,$(TOP_TILE_LIB) $(TOP_TILE_TYPICAL_LIB) $(TOP_TILE_FAST_LIB)) \
	    --gds $(TOP_TILE_GDS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# FLOORPLAN
TOP_FLOORPLAN_SCRIPTS = flow/libraries.tcl flow/parasitics.tcl flow/scan_swap.tcl \
                        flow/top/floorplan.tcl flow/top/layers.tcl flow/top/power_grid.tcl

$(TOP_FLOORPLAN)/inputs.sha256: $(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_SYNTH)/tile_cell.rpt content-check
	$(call content_stamp,$(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_SDC_FILES) $(TOP_FLOORPLAN_SCRIPTS) \
	    tools/tools.mk)

$(TOP_FLOORPLAN)/2_6_scan_swap.odb: $(TOP_FLOORPLAN)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) NETLIST=$(TOP_NETLIST) TILE_LEF=$(TOP_TILE_LEF) TILE_LIB=$(TOP_TILE_LIB) SDC_FILE=$(TOP_SDC) \
	TILE_CELL=$(TILE_CELL) THREADS=$(THREADS) \
	$(LAYOUT) flow/top/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; exit 1; }
	cat $(@D)/floorplan.rpt

# POWER FEED POINTS
# The top's bumps over its own die, written to the sign-off configuration's file and checked against the floorplan's
# grid. The file is committed once the floorplan holds.
.PHONY: power-sources-top
power-sources-top: $(TOP_FLOORPLAN)/2_6_scan_swap.odb
	$(or $(PYTHON),python3) flow/power_sources.py signoff --top $(TOP_NAME) --top-grid $(TOP_FLOORPLAN)/2_5_grid.def

# PLACEMENT
TOP_PLACE_SCRIPTS = flow/libraries.tcl flow/parasitics.tcl flow/supply_check.tcl \
                    flow/top/layers.tcl flow/top/place.tcl flow/top/scan_stitch.tcl

$(TOP_PLACE)/inputs.sha256: $(TOP_FLOORPLAN)/2_6_scan_swap.odb content-check
	$(call content_stamp,$< $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_SDC_FILES) $(TOP_PLACE_SCRIPTS) tools/tools.mk)

$(TOP_PLACE)/3_5_detail_place.odb: $(TOP_PLACE)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) FLOORPLAN_DB=$(TOP_FLOORPLAN)/2_6_scan_swap.odb TILE_LIB=$(TOP_TILE_LIB) SDC_FILE=$(TOP_SDC) \
	TILE_CELL=$(TILE_CELL) THREADS=$(THREADS) \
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
                              $(TOP_SDC_FILES) constraints/$(TOP_NAME).%.sdc
	rm -f $@
	RESULTS_DIR=$(@D) LAYOUT_DB=$< TILE_LIB=$(TOP_TILE_LIB) SDC_FILE=constraints/$(TOP_NAME).$*.sdc \
	REPORT_PREFIX=3_6_$* THREADS=$(THREADS) \
	$(LAYOUT) flow/top/timing.tcl > $(@D)/timing_$*.log 2>&1 || { tail -20 $(@D)/timing_$*.log; exit 1; }
	@echo "$* mode, slow corner, clock tree estimate"
	@cat $@

# PICTURE
$(TOP_PLACE)/lugenda_cst.png: $(TOP_PLACE)/3_5_detail_place.odb flow/top/picture.tcl
	LAYOUT_DEF=$(TOP_PLACE)/3_5_detail_place.def TILE_LEF=$(TOP_TILE_LEF) IMAGE=$@ \
	$(VIEWER) flow/top/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# CLOCK TREE
# Built in both corners, with the tile's slow and fast views. Hold is repaired in both modes.
TOP_MODE_SDC = $(TOP_SDC_FILES) $(sort constraints/lugenda_cst.shift.sdc constraints/$(TOP_NAME).shift.sdc)
TOP_CTS_SCRIPTS = flow/corners.tcl flow/parasitics.tcl flow/timing_report.tcl flow/supply_check.tcl \
                  flow/top/layers.tcl flow/top/cts.tcl flow/top/clock_report.tcl

$(TOP_CTS)/inputs.sha256: $(TOP_PLACE)/3_5_detail_place.odb content-check
	$(call content_stamp,$< $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) $(TOP_MODE_SDC) $(TOP_CTS_SCRIPTS) tools/tools.mk \
	    tools/layout_options.tcl,HOLD_MARGIN=$(TOP_HOLD_MARGIN))

$(TOP_CTS)/4_2_repair.odb: $(TOP_CTS)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) PLACE_DB=$(TOP_PLACE)/3_5_detail_place.odb TILE_SLOW_LIB=$(TOP_TILE_LIB) \
	TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) SDC_DIR=constraints SDC_NAME=$(TOP_NAME) TILE_CELL=$(TILE_CELL) \
	HOLD_MARGIN=$(TOP_HOLD_MARGIN) THREADS=$(THREADS) \
	$(LAYOUT) flow/top/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; rm -f $@; exit 1; }
	cat $(@D)/cts_clocks_repair.rpt $(@D)/cts_tile_paths.rpt $(@D)/cts.slack.rpt

# ROUTING
# The stage stops at global routing when the routes overflow or the timing there is far from met. The routed top is
# then timed in each mode and corner on its own, as sign-off does, from the extracted parasitics.
TOP_ROUTE_SCRIPTS = flow/corners.tcl flow/parasitics.tcl flow/timing_report.tcl flow/supply_check.tcl \
                    flow/top/layers.tcl flow/top/route.tcl

$(TOP_ROUTE)/inputs.sha256: $(TOP_CTS)/4_2_repair.odb content-check
	$(call content_stamp,$< $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) $(TOP_MODE_SDC) $(TOP_ROUTE_SCRIPTS) tools/tools.mk \
	    tools/layout_options.tcl,HOLD_MARGIN=$(TOP_HOLD_MARGIN))

$(TOP_ROUTE)/5_2_detail_route.odb: $(TOP_ROUTE)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) TREE_DB=$(TOP_CTS)/4_2_repair.odb TILE_SLOW_LIB=$(TOP_TILE_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) \
	SDC_DIR=constraints SDC_NAME=$(TOP_NAME) TILE_CELL=$(TILE_CELL) HOLD_MARGIN=$(TOP_HOLD_MARGIN) THREADS=$(THREADS) \
	$(LAYOUT) flow/top/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; rm -f $@; exit 1; }
	cat $(@D)/route.rpt $(@D)/global_repair.slack.rpt

# $(1) folder, $(2) database, $(3) mode, $(4) corner
define top_routed_timing
	REPORT=$(1)/$(3)_$(4) MODE=$(3) CORNER=$(4) LAYOUT_DB=$(1)/$(2) \
	SPEF=$(1)/lugenda_cst.spef SDC_FILE=constraints/$(TOP_NAME).$(3).sdc \
	TILE_LIB=$(if $(filter slow,$(4)),$(TOP_TILE_LIB),$(TOP_TILE_FAST_LIB)) THREADS=$(THREADS) \
	$(LAYOUT) flow/top/routed_timing.tcl > $(1)/$(3)_$(4).log 2>&1 || { tail -20 $(1)/$(3)_$(4).log; exit 1; }

endef

# $(1) folder, $(2) database
define top_timing_report
	rm -f $(1)/timing.rpt
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call top_routed_timing,$(1),$(2),$(mode),$(corner))))
	for run in func_slow func_fast shift_slow shift_fast; do \
	    echo "$$run, extracted"; cat $(1)/$$run.slack.rpt $(1)/$$run.eco.rpt; \
	    echo "pins over a limit: $$(grep -c VIOLATED $(1)/$$run.limits.rpt)"; \
	done > $(1)/timing.rpt.new
	mv $(1)/timing.rpt.new $(1)/timing.rpt
	cat $(1)/timing.rpt
endef

$(TOP_ROUTE)/timing.rpt: $(TOP_ROUTE)/5_2_detail_route.odb flow/top/routed_timing.tcl flow/timing_report.tcl
	$(call top_timing_report,$(TOP_ROUTE),5_2_detail_route.odb)

# HOLD ECO
# Hold repair on the routed top, on extracted parasitics, in each mode, to the 16 ps margin that detailed routing
# moved a few endpoints away from. Each mode and corner is then timed again from the new extraction.
TOP_ECO_SCRIPTS = flow/corners.tcl flow/parasitics.tcl flow/timing_report.tcl flow/supply_check.tcl \
                  flow/top/layers.tcl flow/top/eco.tcl

$(TOP_ECO)/inputs.sha256: $(TOP_ROUTE)/5_2_detail_route.odb content-check
	$(call content_stamp,$< $(TOP_ROUTE)/lugenda_cst.spef $(TOP_TILE_LIB) $(TOP_TILE_FAST_LIB) $(TOP_MODE_SDC) \
	    $(TOP_ECO_SCRIPTS) tools/tools.mk tools/layout_options.tcl,HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	    HOLD_CORRELATION=$(TOP_HOLD_CORRELATION))

$(TOP_ECO)/5_3_hold_eco.odb: $(TOP_ECO)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) ROUTED_DB=$(TOP_ROUTE)/5_2_detail_route.odb SPEF=$(TOP_ROUTE)/lugenda_cst.spef \
	TILE_SLOW_LIB=$(TOP_TILE_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) SDC_DIR=constraints SDC_NAME=$(TOP_NAME) \
	HOLD_MARGIN=$(TOP_HOLD_MARGIN) HOLD_CORRELATION=$(TOP_HOLD_CORRELATION) THREADS=$(THREADS) \
	$(LAYOUT) flow/top/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; rm -f $@; exit 1; }
	cat $(@D)/eco.rpt

$(TOP_ECO)/timing.rpt: $(TOP_ECO)/5_3_hold_eco.odb flow/top/routed_timing.tcl flow/timing_report.tcl
	$(call top_timing_report,$(TOP_ECO),5_3_hold_eco.odb)

$(TOP_ECO)/lugenda_cst.png: $(TOP_ECO)/5_3_hold_eco.odb flow/top/picture.tcl
	LAYOUT_DEF=$(TOP_ECO)/lugenda_cst.def TILE_LEF=$(TOP_TILE_LEF) IMAGE=$@ \
	$(VIEWER) flow/top/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# GDS
# The routed DEF with the kit's cell layouts, then the tile's own GDS in place of its empty view.
TOP_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
TOP_CELL_LEFS = $(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach flavour,R L SL,$(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(TOP_TILE_LEF)
TOP_CELL_GDS = $(foreach flavour,R L SL,$(TOP_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(TOP_FINAL)/lugenda_cst.gds: $(TOP_ECO)/5_3_hold_eco.odb $(TOP_TILE_GDS) flow/stream_gds.py \
                              flow/top/merge_tile_gds.py
	mkdir -p $(@D)
	rm -f $@
	$(STREAM) flow/stream_gds.py --def $(TOP_ECO)/lugenda_cst.def --tech $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(TOP_CELL_LEFS)) $(addprefix --gds ,$(TOP_CELL_GDS)) --allow-empty $(TILE_CELL) \
	    --out $(@D)/lugenda_cst_cells.gds > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	$(STREAM) flow/top/merge_tile_gds.py --top $(@D)/lugenda_cst_cells.gds --tile $(TOP_TILE_GDS) --cell $(TILE_CELL) \
	    --def $(TOP_ECO)/lugenda_cst.def --lef $(TOP_TILE_LEF) \
	    $(addprefix --shared ,$(TOP_CELL_GDS)) --out $@ >> $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	rm $(@D)/lugenda_cst_cells.gds
	tail -3 $(@D)/stream.log

# TIMING VIEWS AND ABSTRACT
# From the routed top and its extracted parasitics, one session a corner, with the tiles' view of the same corner and
# a copy of the constraints without the inputs' driving cell.
TOP_VIEWS = $(TOP_BUILD)/views
TOP_VIEW_SDC = $(TOP_VIEWS)/constraints/$(TOP_NAME).func.sdc

.PHONY: views-top
views-top: $(TOP_VIEWS)/lugenda_cst.lef $(TOP_VIEWS)/lugenda_cst_slow.lib $(TOP_VIEWS)/lugenda_cst_typical.lib \
           $(TOP_VIEWS)/lugenda_cst_fast.lib

$(TOP_VIEWS)/inputs.sha256: $(TOP_ECO)/5_3_hold_eco.odb content-check
	$(call content_stamp,$(TOP_ECO)/5_3_hold_eco.odb $(TOP_ECO)/lugenda_cst.spef $(TOP_SDC_FILES) $(TOP_TILE_LIB) \
	    $(TOP_TILE_TYPICAL_LIB) $(TOP_TILE_FAST_LIB) flow/top/views.tcl tools/tools.mk)

$(TOP_VIEW_SDC): $(TOP_VIEWS)/inputs.sha256
	mkdir -p $(@D)
	for file in lugenda_common.sdc lugenda_cst.sdc $(sort lugenda_cst.func.sdc $(TOP_NAME).func.sdc); do \
	    sed '/set_driving_cell/d' constraints/$$file > $(@D)/$$file || exit 1; \
	done
	! grep -q set_driving_cell $(@D)/*.sdc

# $(1) views folder, $(2) database, $(3) its parasitics, $(4) constraints, $(5) corner, $(6) the tile's view of that
# corner. The aging revision's views use the same rule.
define top_view
	rm -f $(1)/lugenda_cst_$(5).lib
	RESULTS_DIR=$(1) CORNER=$(5) TILE_LIB=$(6) LAYOUT_DB=$(2) SPEF=$(3) VIEW_SDC=$(4) \
	THREADS=$(THREADS) $(LAYOUT) flow/top/views.tcl > $(1)/$(5).log 2>&1 || { tail -20 $(1)/$(5).log; exit 1; }
endef

TOP_VIEW_DB = $(TOP_ECO)/5_3_hold_eco.odb
TOP_VIEW_SPEF = $(TOP_ECO)/lugenda_cst.spef

$(TOP_VIEWS)/lugenda_cst.lef $(TOP_VIEWS)/lugenda_cst_slow.lib &: $(TOP_VIEW_SDC)
	$(call top_view,$(TOP_VIEWS),$(TOP_VIEW_DB),$(TOP_VIEW_SPEF),$(TOP_VIEW_SDC),slow,$(TOP_TILE_LIB))

$(TOP_VIEWS)/lugenda_cst_typical.lib: $(TOP_VIEW_SDC)
	$(call top_view,$(TOP_VIEWS),$(TOP_VIEW_DB),$(TOP_VIEW_SPEF),$(TOP_VIEW_SDC),typical,$(TOP_TILE_TYPICAL_LIB))

$(TOP_VIEWS)/lugenda_cst_fast.lib: $(TOP_VIEW_SDC)
	$(call top_view,$(TOP_VIEWS),$(TOP_VIEW_DB),$(TOP_VIEW_SPEF),$(TOP_VIEW_SDC),fast,$(TOP_TILE_FAST_LIB))

# EARLY SIGN-OFF
# Constraints and taps on the placed top, or on the synthesized netlist while the top is not placed. The run reads the
# tile's views at every corner and the abstract that the configuration names.
TOP_EARLY_INPUT = $(or $(wildcard $(TOP_PLACE)/3_5_detail_place.def),$(TOP_NETLIST))
TOP_EARLY_OUT = build/signoff/$(patsubst lugenda_%,early_%,$(TOP_NAME))

early-top: $(TOP_NETLIST) views-tile $(TOP_TILE_LEF)
	signoff run signoff/$(TOP_NAME).toml -j $(THREADS) --early $(TOP_EARLY_INPUT) --out $(TOP_EARLY_OUT)
