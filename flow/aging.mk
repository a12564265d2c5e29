# AGING ECO
# The revision for the revised aging guidance: a script on the signed-off tile's routed database, with constraints that
# add 10 ps of hold uncertainty and a 100 ps transition limit to the base ones. The base flow's scripts and results
# stay as they are. One tile ECO serves all eight instances.
TILE_AGING = $(TILE_BUILD)/aging
TILE_AGING_SDC = constraints/aging/lugenda_tile.func.sdc
TILE_AGING_SCRIPTS = flow/corners.tcl flow/constraints.tcl flow/parasitics.tcl flow/lugenda_tile.aging.tcl \
                     flow/lugenda_tile.timing.tcl flow/timing_report.tcl flow/supply_check.tcl flow/picture.tcl

.PHONY: aging-tile views-aging-tile

aging-tile: $(TILE_AGING)/6_1_aging.odb $(TILE_AGING)/lugenda_tile.gds

$(TILE_AGING)/inputs.sha256: $(TILE_ECO)/5_3_hold_eco.odb content-check
	$(call content_stamp,$< $(TILE_ECO)/lugenda_tile.spef $(TILE_SDC_FILES) constraints/lugenda_tile.shift.sdc \
	    constraints/aging/lugenda_tile.func.sdc constraints/aging/lugenda_tile.shift.sdc $(TILE_AGING_SCRIPTS) \
	    tools/tools.mk tools/layout_options.tcl)

$(TILE_AGING)/6_1_aging.odb: $(TILE_AGING)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) BASE_DB=$(TILE_ECO)/5_3_hold_eco.odb BASE_SPEF=$(TILE_ECO)/lugenda_tile.spef \
	SDC_FILE=$(TILE_AGING_SDC) THREADS=$(THREADS) \
	$(LAYOUT) flow/lugenda_tile.aging.tcl > $(@D)/aging.log 2>&1 || { tail -20 $(@D)/aging.log; rm -f $@; exit 1; }
	for mode in func shift; do \
	    LAYOUT_DB=$@ SPEF=$(@D)/lugenda_tile.spef SDC_FILE=constraints/aging/lugenda_tile.$$mode.sdc \
	    REPORT=$(@D)/$$mode THREADS=$(THREADS) $(LAYOUT) flow/lugenda_tile.timing.tcl > $(@D)/$$mode.log 2>&1 \
	        || { tail -20 $(@D)/$$mode.log; exit 1; }; \
	done
	LAYOUT_DEF=$(@D)/lugenda_tile.def IMAGE=$(@D)/lugenda_tile.png \
	$(VIEWER) flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	cat $(@D)/aging.rpt
	for mode in func shift; do echo "$$mode, extracted"; cat $(@D)/$$mode.slack.rpt $(@D)/$$mode.eco.rpt; done

$(TILE_AGING)/lugenda_tile.gds: $(TILE_AGING)/6_1_aging.odb flow/stream_gds.py
	rm -f $@
	$(STREAM) flow/stream_gds.py --def $(TILE_AGING)/lugenda_tile.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(TILE_CELL_LEFS)) $(addprefix --gds ,$(TILE_CELL_GDS)) --allow-empty 'fake.*' \
	    --out $@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	tail -3 $(@D)/stream.log

# Timing views and abstract of the revised tile, one corner a session, from copies of its constraints without the
# inputs' driving cell.
TILE_AGING_VIEWS = $(TILE_AGING)/views
TILE_AGING_VIEW_SDC = $(TILE_AGING_VIEWS)/constraints/aging/lugenda_tile.func.sdc

views-aging-tile: $(TILE_AGING_VIEWS)/lugenda_tile.lef $(TILE_AGING_VIEWS)/lugenda_tile_slow.lib \
                  $(TILE_AGING_VIEWS)/lugenda_tile_typical.lib $(TILE_AGING_VIEWS)/lugenda_tile_fast.lib

$(TILE_AGING_VIEWS)/inputs.sha256: $(TILE_AGING)/6_1_aging.odb content-check
	$(call content_stamp,$(TILE_AGING)/6_1_aging.odb $(TILE_AGING)/lugenda_tile.spef $(TILE_SDC_FILES) \
	    constraints/aging/lugenda_tile.func.sdc flow/lugenda_tile.views.tcl tools/tools.mk)

$(TILE_AGING_VIEW_SDC): $(TILE_AGING_VIEWS)/inputs.sha256
	mkdir -p $(@D)
	for file in lugenda_common.sdc lugenda_tile.sdc lugenda_tile.func.sdc; do \
	    sed '/set_driving_cell/d' constraints/$$file > $(@D)/../$$file || exit 1; \
	done
	cp constraints/aging/lugenda_tile.func.sdc $@
	! grep -q set_driving_cell $(@D)/../*.sdc $@

define tile_aging_view
	rm -f $(TILE_AGING_VIEWS)/lugenda_tile_$(1).lib
	RESULTS_DIR=$(TILE_AGING_VIEWS) CORNER=$(1) LAYOUT_DB=$(TILE_AGING)/6_1_aging.odb \
	SPEF=$(TILE_AGING)/lugenda_tile.spef VIEW_SDC=$(TILE_AGING_VIEW_SDC) \
	THREADS=$(THREADS) $(LAYOUT) flow/lugenda_tile.views.tcl > $(TILE_AGING_VIEWS)/$(1).log 2>&1 \
	    || { tail -20 $(TILE_AGING_VIEWS)/$(1).log; exit 1; }
endef

$(TILE_AGING_VIEWS)/lugenda_tile.lef $(TILE_AGING_VIEWS)/lugenda_tile_slow.lib &: $(TILE_AGING_VIEW_SDC)
	$(call tile_aging_view,slow)

$(TILE_AGING_VIEWS)/lugenda_tile_typical.lib: $(TILE_AGING_VIEW_SDC)
	$(call tile_aging_view,typical)

$(TILE_AGING_VIEWS)/lugenda_tile_fast.lib: $(TILE_AGING_VIEW_SDC)
	$(call tile_aging_view,fast)

# The top's own ECO, with the revised tile's views, on the signed-off top's routed database.
TOP_AGING = $(TOP_BUILD)/aging
TOP_AGING_TILE_LIB = $(TILE_AGING_VIEWS)/lugenda_tile_slow.lib
TOP_AGING_TILE_FAST_LIB = $(TILE_AGING_VIEWS)/lugenda_tile_fast.lib
TOP_AGING_SCRIPTS = flow/corners.tcl flow/parasitics.tcl flow/timing_report.tcl flow/supply_check.tcl \
                    flow/top/layers.tcl flow/top/aging.tcl flow/top/routed_timing.tcl

.PHONY: aging-top

aging-top: $(TOP_AGING)/6_1_aging.odb $(TOP_AGING)/lugenda_cst.gds

$(TOP_AGING)/inputs.sha256: $(TOP_ECO)/5_3_hold_eco.odb $(TOP_AGING_TILE_LIB) $(TOP_AGING_TILE_FAST_LIB) content-check
	$(call content_stamp,$< $(TOP_ECO)/lugenda_cst.spef $(TOP_AGING_TILE_LIB) $(TOP_AGING_TILE_FAST_LIB) $(TOP_MODE_SDC) \
	    constraints/aging/lugenda_cst.func.sdc constraints/aging/lugenda_cst.shift.sdc $(TOP_AGING_SCRIPTS) \
	    tools/tools.mk tools/layout_options.tcl)

$(TOP_AGING)/6_1_aging.odb: $(TOP_AGING)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) BASE_DB=$(TOP_ECO)/5_3_hold_eco.odb BASE_SPEF=$(TOP_ECO)/lugenda_cst.spef \
	TILE_SLOW_LIB=$(TOP_AGING_TILE_LIB) TILE_FAST_LIB=$(TOP_AGING_TILE_FAST_LIB) SDC_DIR=constraints/aging \
	TILE_CELL=$(TILE_CELL) THREADS=$(THREADS) \
	$(LAYOUT) flow/top/aging.tcl > $(@D)/aging.log 2>&1 || { tail -20 $(@D)/aging.log; rm -f $@; exit 1; }
	for run in func_slow func_fast shift_slow shift_fast; do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    tile_lib=$$( [ $$corner = slow ] && echo $(TOP_AGING_TILE_LIB) || echo $(TOP_AGING_TILE_FAST_LIB) ); \
	    REPORT=$(@D)/$$run MODE=$$mode CORNER=$$corner LAYOUT_DB=$@ SPEF=$(@D)/lugenda_cst.spef \
	    SDC_FILE=constraints/aging/lugenda_cst.$$mode.sdc TILE_LIB=$$tile_lib THREADS=$(THREADS) \
	    $(LAYOUT) flow/top/routed_timing.tcl > $(@D)/$$run.log 2>&1 || { tail -20 $(@D)/$$run.log; exit 1; }; \
	done
	LAYOUT_DEF=$(@D)/lugenda_cst.def TILE_LEF=$(TOP_TILE_LEF) IMAGE=$(@D)/lugenda_cst.png \
	$(VIEWER) flow/top/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	cat $(@D)/aging.rpt
	for run in func_slow func_fast shift_slow shift_fast; do \
	    echo "$$run, extracted"; cat $(@D)/$$run.slack.rpt $(@D)/$$run.eco.rpt; \
	done

$(TOP_AGING)/lugenda_cst.gds: $(TOP_AGING)/6_1_aging.odb $(TILE_AGING)/lugenda_tile.gds flow/stream_gds.py \
                              flow/top/merge_tile_gds.py
	rm -f $@
	$(STREAM) flow/stream_gds.py --def $(TOP_AGING)/lugenda_cst.def --tech $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(TOP_CELL_LEFS)) $(addprefix --gds ,$(TOP_CELL_GDS)) --allow-empty lugenda_tile \
	    --out $(@D)/lugenda_cst_cells.gds > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	$(STREAM) flow/top/merge_tile_gds.py --top $(@D)/lugenda_cst_cells.gds --tile $(TILE_AGING)/lugenda_tile.gds \
	    --cell lugenda_tile --def $(TOP_AGING)/lugenda_cst.def --lef $(TOP_TILE_LEF) \
	    $(addprefix --shared ,$(TOP_CELL_GDS)) --out $@ >> $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	rm $(@D)/lugenda_cst_cells.gds
	tail -3 $(@D)/stream.log

# Timing views and abstract of the revised top, written by the base top's rule from the ECO's database, one corner a
# session, with the revised tile's view of the same corner and copies of the ECO's constraints without the inputs'
# driving cell.
TOP_AGING_VIEWS = $(TOP_AGING)/views
TOP_AGING_DB = $(TOP_AGING)/6_1_aging.odb
TOP_AGING_SPEF = $(TOP_AGING)/lugenda_cst.spef
TOP_AGING_VIEW_SDC = $(TOP_AGING_VIEWS)/constraints/aging/lugenda_cst.func.sdc
TOP_AGING_TILE_TYPICAL_LIB = $(TILE_AGING_VIEWS)/lugenda_tile_typical.lib

.PHONY: views-aging-top

views-aging-top: $(TOP_AGING_VIEWS)/lugenda_cst.lef $(TOP_AGING_VIEWS)/lugenda_cst_slow.lib \
                 $(TOP_AGING_VIEWS)/lugenda_cst_typical.lib $(TOP_AGING_VIEWS)/lugenda_cst_fast.lib

$(TOP_AGING_VIEWS)/inputs.sha256: $(TOP_AGING_DB) $(TOP_AGING_TILE_LIB) $(TOP_AGING_TILE_TYPICAL_LIB) \
                                  $(TOP_AGING_TILE_FAST_LIB) content-check
	$(call content_stamp,$(TOP_AGING_DB) $(TOP_AGING_SPEF) $(TOP_SDC_FILES) constraints/aging/lugenda_cst.func.sdc \
	    $(TOP_AGING_TILE_LIB) $(TOP_AGING_TILE_TYPICAL_LIB) $(TOP_AGING_TILE_FAST_LIB) flow/top/views.tcl tools/tools.mk)

$(TOP_AGING_VIEW_SDC): $(TOP_AGING_VIEWS)/inputs.sha256
	mkdir -p $(@D)
	for file in lugenda_common.sdc lugenda_cst.sdc lugenda_cst.func.sdc; do \
	    sed '/set_driving_cell/d' constraints/$$file > $(@D)/../$$file || exit 1; \
	done
	cp constraints/aging/lugenda_cst.func.sdc $@
	! grep -q set_driving_cell $(@D)/../*.sdc $@

$(TOP_AGING_VIEWS)/lugenda_cst.lef $(TOP_AGING_VIEWS)/lugenda_cst_slow.lib &: $(TOP_AGING_VIEW_SDC)
	$(call top_view,$(TOP_AGING_VIEWS),$(TOP_AGING_DB),$(TOP_AGING_SPEF),$(TOP_AGING_VIEW_SDC),slow,$(TOP_AGING_TILE_LIB))

$(TOP_AGING_VIEWS)/lugenda_cst_typical.lib: $(TOP_AGING_VIEW_SDC)
	$(call top_view,$(TOP_AGING_VIEWS),$(TOP_AGING_DB),$(TOP_AGING_SPEF),$(TOP_AGING_VIEW_SDC),typical,$(TOP_AGING_TILE_TYPICAL_LIB))

$(TOP_AGING_VIEWS)/lugenda_cst_fast.lib: $(TOP_AGING_VIEW_SDC)
	$(call top_view,$(TOP_AGING_VIEWS),$(TOP_AGING_DB),$(TOP_AGING_SPEF),$(TOP_AGING_VIEW_SDC),fast,$(TOP_AGING_TILE_FAST_LIB))

# ECO DISTURBANCE OF THE TOP
# Stands in for the sign-off command's frozen check on the top's revision, which stops when the ECO changed nothing
# ("frozen.start is the final layout itself"). The revised top is compared with the signed-off one: edits and moves
# within 4% and 2%, nothing removed, clock-net cells, pins and outline unchanged. A copy with a clock buffer resized
# and moved must fail.
.PHONY: eco-disturbance-top
eco-disturbance-top: aging-top
	mkdir -p build/checks/aging/disturbance
	$(PYTHON) flow/eco_disturbance.py --start $(TOP_ECO)/lugenda_cst.def --final $(TOP_AGING)/lugenda_cst.def \
	    > build/checks/aging/disturbance/top.log || { cat build/checks/aging/disturbance/top.log; exit 1; }
	cat build/checks/aging/disturbance/top.log
	sed -e '0,/^\( *- clkbuf_0_[^ ]* \)BUFx[^ ]*\(.*PLACED ( \)\([0-9]*\)/s//\1BUFx24_ASAP7_75t_SL\21\3/' \
	    $(TOP_AGING)/lugenda_cst.def > build/checks/aging/disturbance/bad.def
	! $(PYTHON) flow/eco_disturbance.py --start $(TOP_ECO)/lugenda_cst.def \
	    --final build/checks/aging/disturbance/bad.def > build/checks/aging/disturbance/bad.log
	grep -q "FAIL clock tree" build/checks/aging/disturbance/bad.log
	@echo "the check fails the resized and moved clock buffer"
