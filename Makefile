# Lugenda-CST: build, test and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4

export PATH := $(PATH)

include tools/tools.mk
include flow/flow.mk
-include flow/top.mk
include flow/checks.mk
include flow/aging.mk
include flow/swap_fix.mk

.PHONY: all test cases unit sim signoff-function function-top function-tile macro-views power-sources check-floorplan pictures help

all: place-tile place-top

help:
	@echo "make test              what CI runs"
	@echo "make cases             regenerate the bench vectors from the reference model"
	@echo "make unit              the code generator's unit bench"
	@echo "make sim               every bench run in the four-state simulator"
	@echo "make synth-tile place-tile synth-top place-top"

# BENCH VECTORS
cases:
	$(PYTHON) model/gen_cases.py tests/cases

# MACRO POWER VIEWS
# Run-time copies of the macros' Liberty without internal power, so that the power runs count each macro once, with
# the specification's figure.
MACRO_VIEWS = build/views/fakeram_256x128.lib build/views/fakeregfile_32x46.lib

macro-views: $(MACRO_VIEWS)

$(MACRO_VIEWS) &: flow/macro_power_views.py
	$(PYTHON) flow/macro_power_views.py build/views

# POWER FEED POINTS
# Regenerates the committed feed points and checks them against the grids of the placed layouts.
power-sources:
	$(PYTHON) flow/power_sources.py signoff --top $(TOP_NAME) --top-grid $(TOP_FLOORPLAN)/2_5_grid.def \
	    --tile-grid $(TILE_PLACE)/3_5_detail_place.def

# FUNCTION
signoff-function: function-top function-tile

function-top: macro-views
	signoff run signoff/lugenda_cst.toml -j $(THREADS) --only lock,design,bench,coverage,mutants,faults --out build/signoff/function_cst

function-tile: macro-views
	signoff run signoff/lugenda_tile.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function_tile

early-tile early-top: macro-views

test: signoff-function unit place-tile equivalence-tile early-tile early-top check-floorplan test-e2 test-swap-fix

# The swap fix in CI: the patched copy of the sources, and the lock, design and bench of both products' fix revisions.
.PHONY: test-swap-fix
test-swap-fix: macro-views swap-fix-sources
	signoff run signoff/lugenda_cst_e2_swap_fix.toml -j $(THREADS) --only lock,design,bench \
	    --out build/signoff/function_cst_e2_swap_fix
	signoff run signoff/lugenda_cst_swap_fix.toml -j $(THREADS) --only lock,design,bench \
	    --out build/signoff/function_cst_swap_fix

# The derivative in CI: its lock, design and bench at both levels, its placed tile with the floorplan check and the
# equivalence proof, and the early sign-off run at both levels. As for release 1.0, the early run of the top reads
# the tile's timing views, so the tile is routed through its views. One make runs them all, so that no two jobs build
# the same stage under make -j.
.PHONY: test-e2
test-e2: macro-views
	$(MAKE) --no-print-directory $(DERIVATIVE) function-e2 check-floorplan equivalence-tile early-tile early-top

# FLOORPLAN AND SCAN CHECK
# The check runs on the placed tile, and once on a copy with an E1-B macro turned and a pin moved north, which it
# must fail.
CHECK = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 2 -exit
TILE_PLACED_DEF = $(TILE_PLACE)/3_5_detail_place.def
CHECK_FLOORPLAN = build/check/$(TILE_CELL)

check-floorplan: $(TILE_PLACE)/3_5_detail_place.odb
	mkdir -p $(CHECK_FLOORPLAN)
	LEVEL=tile LAYOUT_DEF=$(TILE_PLACED_DEF) SETTINGS=flow/parasitics.tcl \
	$(CHECK) flow/check_floorplan.tcl > $(CHECK_FLOORPLAN)/tile.log 2>&1 \
	    || { grep -E "PASS|FAIL|rror" $(CHECK_FLOORPLAN)/tile.log; exit 1; }
	grep -E "PASS|FAIL" $(CHECK_FLOORPLAN)/tile.log
	sed -e '0,/u_code_e1b.u_macro fakeram_256x128 + FIXED \(.*\) FN ;/s//u_code_e1b.u_macro fakeram_256x128 + FIXED \1 N ;/' \
	    -e '0,/+ PLACED ( \([0-9]*\) 42 ) N ;/s//+ PLACED ( \1 100000 ) N ;/' $(TILE_PLACED_DEF) > $(CHECK_FLOORPLAN)/bad.def
	! LEVEL=tile LAYOUT_DEF=$(CHECK_FLOORPLAN)/bad.def SETTINGS=flow/parasitics.tcl \
	  $(CHECK) flow/check_floorplan.tcl > $(CHECK_FLOORPLAN)/bad.log 2>&1
	grep -q "FAIL macro_orientation" $(CHECK_FLOORPLAN)/bad.log
	grep -q "FAIL pin_sides" $(CHECK_FLOORPLAN)/bad.log
	@echo "the check fails the turned macro and the moved pin"

# PICTURES
# Small copies of the placed and routed layouts for the README and the documents.
pictures: $(TILE_PLACE)/3_5_detail_place.odb
	mkdir -p doc/images
	convert $(TILE_PLACE)/$(TILE_CELL).png -resize 320x -colors 64 doc/images/$(TILE_CELL)_placed.png
	if [ -f $(TOP_PLACE)/lugenda_cst.png ]; then \
	    convert $(TOP_PLACE)/lugenda_cst.png -resize 480x -colors 64 doc/images/$(TOP_NAME)_placed.png; fi
	if [ -f $(TILE_ECO)/$(TILE_CELL).png ]; then \
	    convert $(TILE_ECO)/$(TILE_CELL).png -resize 320x -colors 64 doc/images/$(TILE_CELL)_routed.png; fi
	if [ -f $(TOP_ECO)/lugenda_cst.png ]; then \
	    convert $(TOP_ECO)/lugenda_cst.png -resize 640x -colors 64 doc/images/$(TOP_NAME)_routed.png; fi
	if [ -f $(SWAP_FIX)/swap_fix_detail.png ]; then \
	    convert $(SWAP_FIX)/lugenda_cst.png -resize 640x -colors 64 doc/images/$(SWAP_FIX_NAME)_routed.png; \
	    convert $(SWAP_FIX)/swap_fix_detail.png -resize 640x -colors 64 doc/images/$(SWAP_FIX_NAME)_detail.png; fi

# UNIT BENCH
# The code generator alone, over random states that the top-level runs cannot reach in their time.
unit:
	mkdir -p build/unit/code_generator
	$(call UNIT_BENCH,code_generator_tb,rtl/lugenda_code_generator.sv tb/unit/code_generator_tb.sv,build/unit/code_generator)

# FOUR-STATE SIMULATION
# Every bench run of each product's top in the simulator, with the files, defines and runs that its design file
# lists: release 1.0's in build/sim/e3 and the derivative's in build/sim/e2.
SIM_PRODUCTS = e3=design.json e2=designs/lugenda_cst_e2.json
SIM_FILES = $(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); b = d['bench']; \
    defines = {**d.get('defines', {}), **b.get('defines', {})}; \
    print('\n'.join(['+define+%s=%s' % item for item in defines.items()] + d['files'] + b['files']))"
SIM_RUNS = $(PYTHON) -c "import json, sys; \
    print(' '.join(a.split('=')[1] for a in json.load(open(sys.argv[1]))['bench']['plusargs']))"

sim:
	for product in $(SIM_PRODUCTS); do \
	    folder=build/sim/$${product%%=*}; \
	    design=$${product#*=}; \
	    mkdir -p $$folder; \
	    $(SIM_FILES) $$design > $$folder/files.f || exit 1; \
	    echo $(KIT_SEQUENTIAL_MODEL) >> $$folder/files.f; \
	    for run in $$($(SIM_RUNS) $$design); do \
	        $(call SIMULATE,$$folder/files.f,lugenda_tb,+test=$$run +period_ns=0.888) > $$folder/$$run.log 2>&1; \
	        tail -1 $$folder/$$run.log | grep -q "BENCH PASS" || { echo "$$design $$run failed"; tail -5 $$folder/$$run.log; exit 1; }; \
	        echo "$$design $$run passed"; \
	    done; \
	done

# SIGN-OFF OF EVERY LEVEL
# From committed files to the end: the tile's flow to GDS and its views, the tile's whole sign-off run, the top's flow
# to GDS and its views, the top's whole run, which needs the tile's run to have passed on the same GDS, and the
# project's own checks on the netlists and parasitics that the two runs leave. The tile's run and the top's flow go
# side by side under make -j. SIGNOFF_RECORD=--record writes each run's figures to runs/signoff.csv.
SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_RECORD ?=

.PHONY: signoff signoff-tile signoff-top own-checks handoff signoff-aging-tile signoff-aging-top aging-checks

signoff: own-checks aging-checks swap-fix-checks
	$(MAKE) --no-print-directory handoff

# Each level's configuration and run folder carry its sign-off name: the tile's is its cell name.

signoff-tile: macro-views route-tile views-tile
	signoff run signoff/$(TILE_CELL).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/$(TILE_CELL)

signoff-top: signoff-tile route-top views-top
	signoff run signoff/$(TOP_NAME).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out build/signoff/$(TOP_NAME)

# Every check runs, and the target fails if any of them failed.
own-checks: signoff-top
	@status=0; \
	for check in flat-timing check-targets reset-check scan-flush; do \
	    $(MAKE) --no-print-directory $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

# AGING ECO
# The revision for the revised aging guidance, on the base databases: the tile's ECO and its run, then the top's ECO
# with the revised tile and its run, and the own checks on the two runs' netlists and parasitics, with the ECO's
# constraints. The revision's runs need only the ECO's databases, so under make -j they go side by side with the
# base's runs.
AGING_CHECKS = CHECKS=build/checks/aging TILE_SIGNOFF=build/signoff/lugenda_tile_aging \
               TOP_SIGNOFF=build/signoff/lugenda_cst_aging TILE_ROUTED_DEF=build/lugenda_tile/aging/lugenda_tile.def \
               TOP_ROUTED_DEF=build/lugenda_cst/aging/lugenda_cst.def \
               CHECK_TILE_LIB=build/lugenda_tile/aging/views/lugenda_tile_slow.lib FLAT_SDC_DIR=constraints/aging \
               RESET_RUNS=routed SCAN_RUNS="routed_tile routed_top"

signoff-aging-tile: macro-views aging-tile views-aging-tile
	signoff run signoff/lugenda_tile_aging.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) \
	    --out build/signoff/lugenda_tile_aging

signoff-aging-top: signoff-aging-tile aging-top
	signoff run signoff/lugenda_cst_aging.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) \
	    --out build/signoff/lugenda_cst_aging

aging-checks: signoff-aging-top
	@status=0; \
	for check in flat-timing check-targets reset-check scan-flush; do \
	    $(MAKE) --no-print-directory $$check $(AGING_CHECKS) || { echo "$$check failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco-disturbance-top || { echo "eco-disturbance-top failed"; status=1; }; \
	exit $$status

# HAND-OFF VIEWS
# What a chip team receives of each revision, base, aging and swap fix: for each level the GDS, the abstract, Liberty at each
# corner, the sign-off run's netlist and its parasitics at each corner, and the constraints of both modes, and the ECO
# scripts that made the revision with the constraints that they read. The netlist and parasitics must come from a
# sign-off run that judged the same GDS. A run that judged another, or a missing file, stops the target. MANIFEST
# holds the commit, whether the checkout had changes, each run's verdict and every file's checksum. The swap fix
# changes the top alone, so its revision holds the top's files with the patch and the ECO script, beside the tile of
# the revision that it starts from.
HANDOFF = build/handoff
HANDOFF_TILE_SDC = constraints/lugenda_common.sdc constraints/lugenda_tile.sdc constraints/lugenda_tile.func.sdc \
                   constraints/lugenda_tile.shift.sdc
HANDOFF_TOP_SDC = constraints/lugenda_common.sdc constraints/lugenda_cst.sdc constraints/lugenda_cst.func.sdc \
                  constraints/lugenda_cst.shift.sdc
HANDOFF_AGING_TILE_SDC = $(HANDOFF_TILE_SDC) constraints/aging/lugenda_tile.func.sdc \
                         constraints/aging/lugenda_tile.shift.sdc
HANDOFF_AGING_TOP_SDC = $(HANDOFF_TOP_SDC) constraints/aging/lugenda_cst.func.sdc \
                        constraints/aging/lugenda_cst.shift.sdc
HANDOFF_BASE_ECO = $(sort $(TILE_ECO_SCRIPTS) $(TOP_ECO_SCRIPTS) tools/layout_options.tcl $(HANDOFF_TILE_SDC) \
                       $(HANDOFF_TOP_SDC))
HANDOFF_AGING_ECO = $(sort $(TILE_AGING_SCRIPTS) $(TOP_AGING_SCRIPTS) tools/layout_options.tcl \
                        $(HANDOFF_AGING_TILE_SDC) $(HANDOFF_AGING_TOP_SDC))
HANDOFF_SWAP_FIX_ECO = $(SWAP_FIX_PATCH) $(SWAP_FIX_SCRIPTS) tools/layout_options.tcl

# $(1) revision, $(2) level, $(3) folder of its GDS, $(4) views folder, $(5) sign-off run, $(6) constraints. The
# constraints keep their folders, because the aging files read the base ones beside them.
define handoff_level
	mkdir -p $(HANDOFF)/$(1)/$(2)
	cp $(3)/$(2).gds $(4)/$(2).lef $(4)/$(2)_slow.lib $(4)/$(2)_typical.lib $(4)/$(2)_fast.lib $(HANDOFF)/$(1)/$(2)/
	cp build/signoff/$(5)/layout/final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	for corner in SS TT FF; do \
	    cp build/signoff/$(5)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(2)/$(2)_$$corner.spef || exit 1; \
	done
	cp --parents $(6) $(HANDOFF)/$(1)/$(2)/
	grep -qF "\"$(3)/$(2).gds\": \"$$(sha256sum $(3)/$(2).gds | cut -d ' ' -f 1)\"" build/signoff/$(5)/report.json \
	    || { echo "build/signoff/$(5) judged another $(3)/$(2).gds"; exit 1; }
	verdict=$$(sed -n 's/^ *"verdict": "\([A-Z]*\)",*$$/\1/p' build/signoff/$(5)/report.json); \
	[ -n "$$verdict" ] || { echo "build/signoff/$(5) gives no verdict"; exit 1; }; \
	echo "# $(1) $(2): sign-off run $(5), SIGNOFF $$verdict on this GDS" >> $(HANDOFF)/MANIFEST
endef

define handoff_manifest
	commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) || exit 1; \
	rm -rf $(HANDOFF); \
	mkdir -p $(HANDOFF); \
	{ echo "# commit $$commit"; \
	  if [ -z "$$changes" ]; then echo "# checkout clean"; else echo "# checkout with changes:"; \
	      echo "$$changes" | sed 's/^/#   /'; fi; \
	  echo "# written $$(date -u '+%Y-%m-%d %H:%M UTC')"; } > $(HANDOFF)/MANIFEST
endef

handoff: route-tile views-tile route-top views-top aging-tile views-aging-tile aging-top views-aging-top swap-fix \
         views-swap-fix
	$(handoff_manifest)
	$(call handoff_level,base,lugenda_tile,$(TILE_FINAL),$(TILE_VIEWS),lugenda_tile,$(HANDOFF_TILE_SDC))
	$(call handoff_level,base,lugenda_cst,$(TOP_FINAL),$(TOP_VIEWS),lugenda_cst,$(HANDOFF_TOP_SDC))
	$(call handoff_level,aging,lugenda_tile,$(TILE_AGING),$(TILE_AGING_VIEWS),lugenda_tile_aging,$(HANDOFF_AGING_TILE_SDC))
	$(call handoff_level,aging,lugenda_cst,$(TOP_AGING),$(TOP_AGING_VIEWS),lugenda_cst_aging,$(HANDOFF_AGING_TOP_SDC))
	$(call handoff_level,swap_fix,lugenda_cst,$(SWAP_FIX),$(SWAP_FIX_VIEWS),lugenda_cst_swap_fix,$(HANDOFF_AGING_TOP_SDC))
	mkdir -p $(HANDOFF)/base/eco $(HANDOFF)/aging/eco $(HANDOFF)/swap_fix/eco
	cp --parents $(HANDOFF_BASE_ECO) $(HANDOFF)/base/eco/
	cp --parents $(HANDOFF_AGING_ECO) $(HANDOFF)/aging/eco/
	cp --parents $(HANDOFF_SWAP_FIX_ECO) $(HANDOFF_AGING_TOP_SDC) $(HANDOFF)/swap_fix/eco/
	cd $(HANDOFF) && find base aging swap_fix -type f | sort | xargs sha256sum >> MANIFEST
	cat $(HANDOFF)/MANIFEST

# THE 128-CHANNEL DERIVATIVE
# The same flow and checks at two engines a tile, under the derivative's cell name, design files, constraints and
# folders. It has no aging revision: its base is closed at the revised guidance's bars from the start.
DERIVATIVE = TILE_CELL=lugenda_tile_e2 TOP_NAME=lugenda_cst_e2 TOP_DESIGN=designs/lugenda_cst_e2.json
DERIVATIVE_CHECKS = CHECKS=build/checks/e2 CHECK_DESIGN=designs/lugenda_cst_e2.json \
                    TILE_SIGNOFF=build/signoff/lugenda_tile_e2 TOP_SIGNOFF=build/signoff/lugenda_cst_e2 \
                    TILE_ROUTED_DEF=build/lugenda_tile_e2/eco/lugenda_tile_e2.def \
                    TOP_ROUTED_DEF=build/lugenda_cst_e2/eco/lugenda_cst.def \
                    TILE_PLACED_CHECK_DEF=build/lugenda_tile_e2/place/3_5_detail_place.def \
                    TOP_PLACED_CHECK_DEF=build/lugenda_cst_e2/place/3_5_detail_place.def \
                    TILE_SYNTH_NETLIST=build/lugenda_tile_e2/synth/lugenda_tile_e2.v \
                    TOP_SYNTH_NETLIST=build/lugenda_cst_e2/synth/lugenda_cst.v \
                    CHECK_TILE_LEF=build/lugenda_cst_e2/tile/lugenda_tile_e2.lef \
                    CHECK_TILE_LIB=build/lugenda_tile_e2/views/lugenda_tile_e2_slow.lib FLAT_TOP_SDC=lugenda_cst_e2

.PHONY: signoff-e2 function-e2 handoff-e2

signoff-e2:
	$(MAKE) --no-print-directory $(DERIVATIVE) $(DERIVATIVE_CHECKS) own-checks swap-fix-checks
	$(MAKE) --no-print-directory handoff-e2

# The derivative's hand-off goes to a folder of its own, beside release 1.0's, in the same form: GDS, abstract,
# Liberty a corner, netlist and parasitics of each level from its sign-off run, constraints, and the post-route ECO
# scripts with the constraints that they read.
HANDOFF_E2_TILE_SDC = constraints/lugenda_common.sdc constraints/lugenda_tile.sdc constraints/lugenda_tile.func.sdc \
                      constraints/lugenda_tile.shift.sdc constraints/lugenda_tile_e2.func.sdc \
                      constraints/lugenda_tile_e2.shift.sdc
HANDOFF_E2_TOP_SDC = constraints/lugenda_common.sdc constraints/lugenda_cst.sdc constraints/lugenda_cst.func.sdc \
                     constraints/lugenda_cst.shift.sdc constraints/lugenda_cst_e2.func.sdc \
                     constraints/lugenda_cst_e2.shift.sdc

handoff-e2:
	$(MAKE) --no-print-directory $(DERIVATIVE) HANDOFF=build/handoff_e2 handoff-derivative

.PHONY: handoff-derivative
handoff-derivative: route-tile views-tile route-top views-top swap-fix views-swap-fix
	$(handoff_manifest)
	$(call handoff_level,derivative,$(TILE_CELL),$(TILE_FINAL),$(TILE_VIEWS),$(TILE_CELL),$(HANDOFF_E2_TILE_SDC))
	$(call handoff_level,derivative,lugenda_cst,$(TOP_FINAL),$(TOP_VIEWS),$(TOP_NAME),$(HANDOFF_E2_TOP_SDC))
	$(call handoff_level,swap_fix,lugenda_cst,$(SWAP_FIX),$(SWAP_FIX_VIEWS),$(SWAP_FIX_NAME),$(HANDOFF_E2_TOP_SDC))
	mkdir -p $(HANDOFF)/derivative/eco $(HANDOFF)/swap_fix/eco
	cp --parents $(sort $(TILE_ECO_SCRIPTS) $(TOP_ECO_SCRIPTS) tools/layout_options.tcl $(HANDOFF_E2_TILE_SDC) \
	    $(HANDOFF_E2_TOP_SDC)) $(HANDOFF)/derivative/eco/
	cp --parents $(HANDOFF_SWAP_FIX_ECO) $(HANDOFF_E2_TOP_SDC) $(HANDOFF)/swap_fix/eco/
	cd $(HANDOFF) && find derivative swap_fix -type f | sort | xargs sha256sum >> MANIFEST
	cat $(HANDOFF)/MANIFEST

function-e2: macro-views
	signoff run signoff/lugenda_cst_e2.toml -j $(THREADS) --only lock,design,bench --out build/signoff/function_cst_e2
	signoff run signoff/lugenda_tile_e2.toml -j $(THREADS) --only lock,design,bench --out build/signoff/function_tile_e2
