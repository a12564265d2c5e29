# SWAP-ARM FIX
# Release 1.2 of each product: the patch in eco/ applied to a copy of the released sources, that copy synthesized,
# and the fix made by a script on the product's signed-off routed top with its tiles unchanged. Release 1.0's fix
# starts from its aging revision, with the revised tile and the aging constraints. The derivative's starts from its
# signed-off top. The released sources, databases and runs stay as they are.
SWAP_FIX_NAME = $(TOP_NAME)_swap_fix
SWAP_FIX_PATCH = eco/swap_fix.patch
SWAP_FIX_SOURCES = build/swap_fix
SWAP_FIX_DESIGN = designs/$(SWAP_FIX_NAME).json
SWAP_FIX_BUILD = build/$(SWAP_FIX_NAME)
SWAP_FIX_SYNTH = $(SWAP_FIX_BUILD)/synth
SWAP_FIX = $(SWAP_FIX_BUILD)/eco
SWAP_FIX_VIEWS = $(SWAP_FIX_BUILD)/views
SWAP_FIX_SIGNOFF = build/signoff/$(SWAP_FIX_NAME)
SWAP_FIX_CHANGED = rtl/lugenda_axi_slave.sv tb/lugenda_tb.sv

ifeq ($(TOP_NAME),lugenda_cst)
SWAP_FIX_BASE = $(TOP_AGING)
SWAP_FIX_BASE_DB = $(TOP_AGING)/6_1_aging.odb
SWAP_FIX_TILE_VIEWS = $(TILE_AGING_VIEWS)
SWAP_FIX_TILE_GDS = $(TILE_AGING)/lugenda_tile.gds
SWAP_FIX_TILE_DEF = $(TILE_AGING)/lugenda_tile.def
SWAP_FIX_TILE_RUN = lugenda_tile_aging
SWAP_FIX_TILE_SIGNOFF = signoff-aging-tile
SWAP_FIX_SDC_DIR = constraints/aging
SWAP_FIX_HOLD_MARGIN = 9
else
SWAP_FIX_BASE = $(TOP_ECO)
SWAP_FIX_BASE_DB = $(TOP_ECO)/5_3_hold_eco.odb
SWAP_FIX_TILE_VIEWS = build/$(TILE_CELL)/views
SWAP_FIX_TILE_GDS = $(TOP_TILE_GDS)
SWAP_FIX_TILE_DEF = build/$(TILE_CELL)/eco/$(TILE_CELL).def
SWAP_FIX_TILE_RUN = $(TILE_CELL)
SWAP_FIX_TILE_SIGNOFF = signoff-tile
SWAP_FIX_SDC_DIR = constraints
SWAP_FIX_HOLD_MARGIN = $(shell echo $$(( $(TOP_HOLD_MARGIN) + $(TOP_HOLD_CORRELATION) )))
endif

SWAP_FIX_BASE_SPEF = $(SWAP_FIX_BASE)/lugenda_cst.spef
SWAP_FIX_BASE_DEF = $(SWAP_FIX_BASE)/lugenda_cst.def
SWAP_FIX_TILE_LIB_slow = $(SWAP_FIX_TILE_VIEWS)/$(TILE_CELL)_slow.lib
SWAP_FIX_TILE_LIB_typical = $(SWAP_FIX_TILE_VIEWS)/$(TILE_CELL)_typical.lib
SWAP_FIX_TILE_LIB_fast = $(SWAP_FIX_TILE_VIEWS)/$(TILE_CELL)_fast.lib
SWAP_FIX_SDC = $(SWAP_FIX_SDC_DIR)/$(TOP_NAME).func.sdc $(SWAP_FIX_SDC_DIR)/$(TOP_NAME).shift.sdc
SWAP_FIX_SCRIPTS = flow/corners.tcl flow/parasitics.tcl flow/timing_report.tcl flow/supply_check.tcl \
                   flow/top/layers.tcl flow/top/swap_fix.tcl flow/top/routed_timing.tcl

.PHONY: swap-fix-sources synth-swap-fix swap-fix views-swap-fix signoff-swap-fix swap-fix-checks \
        swap-fix-disturbance equivalence-swap-fix

# PATCHED SOURCES
# A copy of the released RTL and bench with the patch applied. Only the slave and the bench may differ from the
# released files, since the tile runs that the tops rest on judge the released RTL.
SWAP_FIX_COPIED = $(sort $(shell find rtl tb -type f))

swap-fix-sources: $(SWAP_FIX_SOURCES)/patched

$(SWAP_FIX_SOURCES)/inputs.sha256: content-check
	$(call content_stamp,$(SWAP_FIX_COPIED) $(SWAP_FIX_PATCH))

$(SWAP_FIX_SOURCES)/patched: $(SWAP_FIX_SOURCES)/inputs.sha256
	rm -rf $@ $(@D)/rtl $(@D)/tb
	cp -r rtl tb $(@D)/
	patch -p1 --no-backup-if-mismatch -d $(@D) < $(SWAP_FIX_PATCH) > $(@D)/patch.log || { cat $(@D)/patch.log; exit 1; }
	changed=$$(for file in $(SWAP_FIX_COPIED); do cmp -s $$file $(@D)/$$file || echo $$file; done; \
	           cd $(@D) && find rtl tb -type f | sort | while read file; do [ -f $(CURDIR)/$$file ] || echo $$file; done); \
	[ "$$(echo $$changed)" = "$(SWAP_FIX_CHANGED)" ] || { echo "the patch changes" $$changed; exit 1; }
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The released top's synthesis, on the patched copy. Its netlist is what the fix revision's equivalence is judged
# against; the layout is not built from it.
SWAP_FIX_RTL_FILES = $(shell $(or $(PYTHON),python3) -c 'import json; print(" ".join(json.load(open("$(SWAP_FIX_DESIGN)"))["files"]))')
SWAP_FIX_DEFINES = $(shell $(or $(PYTHON),python3) -c 'import json; \
    print(" ".join(f"{name}={value}" for name, value in json.load(open("$(SWAP_FIX_DESIGN)")).get("defines", {}).items()))')

synth-swap-fix: $(SWAP_FIX_SYNTH)/lugenda_cst.v

$(SWAP_FIX_SYNTH)/inputs.sha256: $(SWAP_FIX_SOURCES)/patched $(TOP_BLOCK_LIBS) content-check
	$(call content_stamp,$(SWAP_FIX_RTL_FILES) $(TOP_SDC_FILES) $(TOP_BLOCK_LIBS) $(TOOL_FILES),RTL=$(SWAP_FIX_RTL_FILES)$(if \
	    $(SWAP_FIX_DEFINES), DEFINES=$(SWAP_FIX_DEFINES)))

$(SWAP_FIX_SYNTH)/lugenda_cst.v: $(SWAP_FIX_SYNTH)/inputs.sha256
	rm -f $@
	DESIGN=lugenda_cst RESULTS_DIR=$(@D) SDC_FILE=$(TOP_SDC) THREADS=$(THREADS) \
	BLACK_BOXES=$(TILE_CELL) BLOCK_LIBS="$(TOP_BLOCK_LIBS)" RTL_FILES="$(SWAP_FIX_RTL_FILES)"$(if $(SWAP_FIX_DEFINES), \
	DEFINES="$(SWAP_FIX_DEFINES)") \
	$(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040" $(@D)/synth.log

# ECO ON THE ROUTED TOP
# The gate goes in beside the arm_write register, its nets are routed again, and each mode and corner is timed from
# the new extraction with the revision's constraints.
swap-fix: $(SWAP_FIX)/6_2_swap_fix.odb $(SWAP_FIX)/lugenda_cst.gds $(SWAP_FIX)/swap_fix_detail.png

$(SWAP_FIX)/inputs.sha256: $(SWAP_FIX_BASE_DB) $(SWAP_FIX_TILE_LIB_slow) $(SWAP_FIX_TILE_LIB_fast) \
                           $(SWAP_FIX_SOURCES)/patched content-check
	$(call content_stamp,$(SWAP_FIX_BASE_DB) $(SWAP_FIX_BASE_SPEF) $(SWAP_FIX_TILE_LIB_slow) $(SWAP_FIX_TILE_LIB_fast) \
	    $(TOP_MODE_SDC) $(SWAP_FIX_SDC) $(SWAP_FIX_SOURCES)/rtl/lugenda_axi_slave.sv $(SWAP_FIX_SCRIPTS) tools/tools.mk \
	    tools/layout_options.tcl,HOLD_MARGIN=$(SWAP_FIX_HOLD_MARGIN))

$(SWAP_FIX)/6_2_swap_fix.odb: $(SWAP_FIX)/inputs.sha256
	rm -f $@
	RESULTS_DIR=$(@D) BASE_DB=$(SWAP_FIX_BASE_DB) BASE_SPEF=$(SWAP_FIX_BASE_SPEF) \
	TILE_SLOW_LIB=$(SWAP_FIX_TILE_LIB_slow) TILE_FAST_LIB=$(SWAP_FIX_TILE_LIB_fast) SDC_DIR=$(SWAP_FIX_SDC_DIR) \
	SDC_NAME=$(TOP_NAME) HOLD_MARGIN=$(SWAP_FIX_HOLD_MARGIN) THREADS=$(THREADS) \
	$(LAYOUT) flow/top/swap_fix.tcl > $(@D)/swap_fix.log 2>&1 || { tail -20 $(@D)/swap_fix.log; rm -f $@; exit 1; }
	for run in func_slow func_fast shift_slow shift_fast; do \
	    mode=$${run%_*}; corner=$${run#*_}; \
	    tile_lib=$$( [ $$corner = slow ] && echo $(SWAP_FIX_TILE_LIB_slow) || echo $(SWAP_FIX_TILE_LIB_fast) ); \
	    REPORT=$(@D)/$$run MODE=$$mode CORNER=$$corner LAYOUT_DB=$@ SPEF=$(@D)/lugenda_cst.spef \
	    SDC_FILE=$(SWAP_FIX_SDC_DIR)/$(TOP_NAME).$$mode.sdc TILE_LIB=$$tile_lib THREADS=$(THREADS) \
	    $(LAYOUT) flow/top/routed_timing.tcl > $(@D)/$$run.log 2>&1 || { tail -20 $(@D)/$$run.log; exit 1; }; \
	done
	LAYOUT_DEF=$(@D)/lugenda_cst.def TILE_LEF=$(TOP_TILE_LEF) IMAGE=$(@D)/lugenda_cst.png \
	$(VIEWER) flow/top/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	cat $(@D)/swap_fix_cone.rpt $(@D)/swap_fix_paths.rpt $(@D)/swap_fix.rpt
	for run in func_slow func_fast shift_slow shift_fast; do \
	    echo "$$run, extracted"; cat $(@D)/$$run.slack.rpt $(@D)/$$run.eco.rpt; \
	done

# A close picture of the cells around the new gate, 6 by 3 um.
$(SWAP_FIX)/swap_fix_detail.png: $(SWAP_FIX)/6_2_swap_fix.odb flow/top/picture.tcl
	area=$$(awk '/^UNITS DISTANCE MICRONS/ { unit = $$4 } \
	    /^ *- swap_fix_arm_gate / { x = $$7 / unit; y = $$8 / unit; printf "%.2f %.2f %.2f %.2f", x - 3, y - 1.5, x + 3, y + 1.5 }' \
	    $(@D)/lugenda_cst.def); \
	[ -n "$$area" ] || { echo "no swap_fix_arm_gate in $(@D)/lugenda_cst.def"; exit 1; }; \
	LAYOUT_DEF=$(@D)/lugenda_cst.def TILE_LEF=$(TOP_TILE_LEF) IMAGE=$@ AREA="$$area" \
	$(VIEWER) flow/top/picture.tcl > $(@D)/picture_detail.log 2>&1 || { tail -20 $(@D)/picture_detail.log; exit 1; }

$(SWAP_FIX)/lugenda_cst.gds: $(SWAP_FIX)/6_2_swap_fix.odb $(SWAP_FIX_TILE_GDS) flow/stream_gds.py \
                             flow/top/merge_tile_gds.py
	rm -f $@
	$(STREAM) flow/stream_gds.py --def $(SWAP_FIX)/lugenda_cst.def --tech $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(TOP_CELL_LEFS)) $(addprefix --gds ,$(TOP_CELL_GDS)) --allow-empty $(TILE_CELL) \
	    --out $(@D)/lugenda_cst_cells.gds > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	$(STREAM) flow/top/merge_tile_gds.py --top $(@D)/lugenda_cst_cells.gds --tile $(SWAP_FIX_TILE_GDS) \
	    --cell $(TILE_CELL) --def $(SWAP_FIX)/lugenda_cst.def --lef $(TOP_TILE_LEF) \
	    $(addprefix --shared ,$(TOP_CELL_GDS)) --out $@ >> $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	rm $(@D)/lugenda_cst_cells.gds
	tail -3 $(@D)/stream.log

# TIMING VIEWS AND ABSTRACT
# The top's rule, from the fix's database and a copy of the revision's functional constraints without the inputs'
# driving cell, one corner a session with the tile's view of the same corner.
SWAP_FIX_VIEW_SDC = $(SWAP_FIX_VIEWS)/$(SWAP_FIX_SDC_DIR)/$(TOP_NAME).func.sdc
SWAP_FIX_VIEW_COPIES = $(sort constraints/lugenda_common.sdc constraints/lugenda_cst.sdc constraints/lugenda_cst.func.sdc \
                           $(SWAP_FIX_SDC_DIR)/$(TOP_NAME).func.sdc)

views-swap-fix: $(SWAP_FIX_VIEWS)/lugenda_cst.lef $(SWAP_FIX_VIEWS)/lugenda_cst_slow.lib \
                $(SWAP_FIX_VIEWS)/lugenda_cst_typical.lib $(SWAP_FIX_VIEWS)/lugenda_cst_fast.lib

$(SWAP_FIX_VIEWS)/inputs.sha256: $(SWAP_FIX)/6_2_swap_fix.odb content-check
	$(call content_stamp,$(SWAP_FIX)/6_2_swap_fix.odb $(SWAP_FIX)/lugenda_cst.spef $(SWAP_FIX_VIEW_COPIES) \
	    $(SWAP_FIX_TILE_LIB_slow) $(SWAP_FIX_TILE_LIB_typical) $(SWAP_FIX_TILE_LIB_fast) flow/top/views.tcl tools/tools.mk)

$(SWAP_FIX_VIEW_SDC): $(SWAP_FIX_VIEWS)/inputs.sha256
	for file in $(SWAP_FIX_VIEW_COPIES); do \
	    mkdir -p $(SWAP_FIX_VIEWS)/$$(dirname $$file) && sed '/set_driving_cell/d' $$file > $(SWAP_FIX_VIEWS)/$$file || exit 1; \
	done
	! grep -rq set_driving_cell $(SWAP_FIX_VIEWS)/constraints

$(SWAP_FIX_VIEWS)/lugenda_cst.lef $(SWAP_FIX_VIEWS)/lugenda_cst_slow.lib &: $(SWAP_FIX_VIEW_SDC)
	$(call top_view,$(SWAP_FIX_VIEWS),$(SWAP_FIX)/6_2_swap_fix.odb,$(SWAP_FIX)/lugenda_cst.spef,$(SWAP_FIX_VIEW_SDC),slow,$(SWAP_FIX_TILE_LIB_slow))

$(SWAP_FIX_VIEWS)/lugenda_cst_typical.lib: $(SWAP_FIX_VIEW_SDC)
	$(call top_view,$(SWAP_FIX_VIEWS),$(SWAP_FIX)/6_2_swap_fix.odb,$(SWAP_FIX)/lugenda_cst.spef,$(SWAP_FIX_VIEW_SDC),typical,$(SWAP_FIX_TILE_LIB_typical))

$(SWAP_FIX_VIEWS)/lugenda_cst_fast.lib: $(SWAP_FIX_VIEW_SDC)
	$(call top_view,$(SWAP_FIX_VIEWS),$(SWAP_FIX)/6_2_swap_fix.odb,$(SWAP_FIX)/lugenda_cst.spef,$(SWAP_FIX_VIEW_SDC),fast,$(SWAP_FIX_TILE_LIB_fast))

# SIGN-OFF
# The revision's run rests on its product's tile run in the same make run, for its levels check. SWAP_FIX_RECORD lets
# the fix revision record its figures while the released levels' runs are judged against theirs.
SWAP_FIX_RECORD ?= $(SIGNOFF_RECORD)

signoff-swap-fix: macro-views swap-fix views-swap-fix $(SWAP_FIX_SYNTH)/lugenda_cst.v $(SWAP_FIX_TILE_SIGNOFF)
	signoff run signoff/$(SWAP_FIX_NAME).toml -j $(SIGNOFF_THREADS) $(SWAP_FIX_RECORD) --out $(SWAP_FIX_SIGNOFF)

# OWN CHECKS
# Flat timing, targets, the reset check on the patched RTL and the ECO netlist, the scan flush of the routed tile and
# top, the disturbance of the ECO and the equivalence of its netlist with the patched RTL, each run even if another
# failed.
SWAP_FIX_CHECKS = CHECKS=build/checks/$(SWAP_FIX_NAME) CHECK_DESIGN=$(SWAP_FIX_DESIGN) \
                  TILE_SIGNOFF=build/signoff/$(SWAP_FIX_TILE_RUN) TOP_SIGNOFF=$(SWAP_FIX_SIGNOFF) \
                  TILE_ROUTED_DEF=$(SWAP_FIX_TILE_DEF) TOP_ROUTED_DEF=$(SWAP_FIX)/lugenda_cst.def \
                  CHECK_TILE_LEF=$(TOP_TILE_LEF) CHECK_TILE_LIB=$(SWAP_FIX_TILE_LIB_slow) \
                  FLAT_SDC_DIR=$(SWAP_FIX_SDC_DIR) FLAT_TOP_SDC=$(TOP_NAME) RESET_RUNS="rtl routed" \
                  SCAN_RUNS="routed_tile routed_top"

swap-fix-checks: signoff-swap-fix
	$(MAKE) --no-print-directory swap-fix-own-checks

# The same checks on the last sign-off run, without running it again.
.PHONY: swap-fix-own-checks
swap-fix-own-checks:
	@status=0; \
	for check in flat-timing check-targets reset-check scan-flush; do \
	    $(MAKE) --no-print-directory $$check $(SWAP_FIX_CHECKS) || { echo "$$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory swap-fix-disturbance || { echo "swap-fix-disturbance failed"; status=1; }; \
	$(MAKE) --no-print-directory equivalence-swap-fix || { echo "equivalence-swap-fix failed"; status=1; }; \
	exit $$status

# DISTURBANCE
# The fix's layout against the signed-off top's: edits and moves within 4% and 2%, nothing removed, and every
# register, clock-net cell, pin and the outline unchanged. A copy with a register moved must fail.
SWAP_FIX_DISTURBANCE = build/checks/$(SWAP_FIX_NAME)/disturbance

swap-fix-disturbance: $(SWAP_FIX)/6_2_swap_fix.odb
	mkdir -p $(SWAP_FIX_DISTURBANCE)
	$(PYTHON) flow/eco_disturbance.py --start $(SWAP_FIX_BASE_DEF) --final $(SWAP_FIX)/lugenda_cst.def \
	    > $(SWAP_FIX_DISTURBANCE)/top.log || { cat $(SWAP_FIX_DISTURBANCE)/top.log; exit 1; }
	cat $(SWAP_FIX_DISTURBANCE)/top.log
	sed -e '0,/^\( *- u_axi_slave\.arm_write[^ ]* [^ ]* + PLACED ( \)\([0-9]*\)/s//\11\2/' \
	    $(SWAP_FIX)/lugenda_cst.def > $(SWAP_FIX_DISTURBANCE)/bad.def
	! cmp -s $(SWAP_FIX)/lugenda_cst.def $(SWAP_FIX_DISTURBANCE)/bad.def
	! $(PYTHON) flow/eco_disturbance.py --start $(SWAP_FIX_BASE_DEF) --final $(SWAP_FIX_DISTURBANCE)/bad.def \
	    > $(SWAP_FIX_DISTURBANCE)/bad.log
	grep -q "FAIL registers" $(SWAP_FIX_DISTURBANCE)/bad.log
	@echo "the check fails the moved arm_write register"

# EQUIVALENCE
# The ECO's netlist against the patched RTL, and once the released top's netlist against the same RTL, which must
# end with a difference found. The tiles are black boxes with the pins of their slow view.
SWAP_FIX_EQUIVALENCE = build/checks/$(SWAP_FIX_NAME)/equivalence
SWAP_FIX_EQUIVALENCE_LIBS = $(filter-out %/fakeram_256x128.lib %/fakeregfile_32x46.lib,$(TILE_LIBERTY)) \
                            $(SWAP_FIX_TILE_LIB_slow)

# $(1) database, $(2) folder
define swap_fix_equivalence
	rm -rf $(2)
	mkdir -p $(2)/inputs
	LAYOUT_DB=$(1) NETLIST=$(2)/inputs/netlist.v THREADS=$(THREADS) \
	$(LAYOUT) flow/top/netlist.tcl > $(2)/netlist.log 2>&1 || { tail -20 $(2)/netlist.log; exit 1; }
	$(call EQUIVALENCE_REFERENCE,lugenda_cst,$(SWAP_FIX_EQUIVALENCE_LIBS),$(TILE_CELL),scan_out, \
	    $(2)/inputs/reference.v,$(addprefix -D ,$(SWAP_FIX_DEFINES)) $(SWAP_FIX_RTL_FILES)) > $(2)/reference.log 2>&1 \
	    || { tail -20 $(2)/reference.log; exit 1; }
	cp -r $(SWAP_FIX_SYNTH)/stages $(2)/inputs/stages
	libraries=$$(for file in $(SWAP_FIX_EQUIVALENCE_LIBS); do printf "'%s', " $$(realpath $$file); done); \
	sed -e "s|@TOP@|lugenda_cst|g" -e "s|@CLOCK@|clk|" -e "s|@THREADS@|$(THREADS)|" -e "s|@LIBERTY@|$${libraries%, }|" \
	    $(EQUIVALENCE_JOB) > $(2)/job.yaml
	cd $$(realpath $(2)) && start=$$(date +%s) && \
	{ $(EQUIVALENCE) job.yaml > check.log 2>&1; echo $$? > status; } ; \
	printf "exit status %d after %d s\n%s\n" $$(cat status) $$(( $$(date +%s) - start )) "$$(tail -1 check.log)" \
	    > equivalence.rpt
endef

equivalence-swap-fix: $(SWAP_FIX)/6_2_swap_fix.odb $(SWAP_FIX_SYNTH)/lugenda_cst.v flow/top/netlist.tcl
	$(call swap_fix_equivalence,$(SWAP_FIX)/6_2_swap_fix.odb,$(SWAP_FIX_EQUIVALENCE)/fixed)
	$(call swap_fix_equivalence,$(SWAP_FIX_BASE_DB),$(SWAP_FIX_EQUIVALENCE)/released)
	@echo "ECO netlist:"; cat $(SWAP_FIX_EQUIVALENCE)/fixed/equivalence.rpt
	@echo "released netlist:"; cat $(SWAP_FIX_EQUIVALENCE)/released/equivalence.rpt
	@[ $$(cat $(SWAP_FIX_EQUIVALENCE)/fixed/status) -eq 0 ] || { echo "FAIL the ECO netlist is not proved equal"; exit 1; }
	@[ $$(cat $(SWAP_FIX_EQUIVALENCE)/released/status) -eq 1 ] \
	    || { echo "FAIL the released netlist is not shown to differ"; exit 1; }
	@echo "PASS the ECO netlist equals the patched RTL, and the released netlist differs from it"
