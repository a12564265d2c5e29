ifeq ($(origin LAYOUT),undefined)
include tools/tools.mk
endif

# OWN CHECKS
# What the sign-off command does not measure. Every check prints PASS and FAIL lines, and fails on a miss or on an
# input that is missing, as it does before the routed databases exist.
CHECKS ?= build/checks
CHECK_SESSION = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 2 -exit
PLATFORM_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
PLATFORM_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The sign-off runs of both levels leave the routed netlists and the extracted parasitics that the checks read. The
# defaults are release 1.0's; the derivative sets its own (Makefile, DERIVATIVE_CHECKS).
TILE_CELL ?= lugenda_tile
CHECK_DESIGN ?= design.json
TILE_SIGNOFF ?= build/signoff/lugenda_tile
TOP_SIGNOFF ?= build/signoff/lugenda_cst
TILE_ROUTED_DEF ?= build/lugenda_tile/eco/lugenda_tile.def
TOP_ROUTED_DEF ?= build/lugenda_cst/eco/lugenda_cst.def
TILE_PLACED_CHECK_DEF ?= build/lugenda_tile/place/3_5_detail_place.def
TOP_PLACED_CHECK_DEF ?= build/lugenda_cst/place/3_5_detail_place.def
TILE_SYNTH_NETLIST ?= build/lugenda_tile/synth/lugenda_tile.v
TOP_SYNTH_NETLIST ?= build/lugenda_cst/synth/lugenda_cst.v
CHECK_TILE_LEF ?= build/lugenda_cst/tile/lugenda_tile.lef
CHECK_TILE_LIB ?= build/lugenda_tile/views/lugenda_tile_slow.lib
FLAT_SDC_DIR ?= constraints
FLAT_TOP_SDC ?= lugenda_cst

.PHONY: flat-timing check-targets reset-check scan-flush

# FLAT TIMING
# Both netlists, with the tile's parasitics read once for every instance. One session a mode and corner.
flat-timing:
	mkdir -p $(CHECKS)/flat
	@status=0; \
	for run in func_slow func_fast shift_slow shift_fast; do \
	    corner=$${run#*_}; \
	    process=$$( [ $$corner = slow ] && echo SS || echo FF ); \
	    MODE=$${run%_*} CORNER=$$corner REPORT=$(CHECKS)/flat/$$run.rpt THREADS=$(THREADS) SDC_DIR=$(FLAT_SDC_DIR) \
	    SDC_NAME=$(FLAT_TOP_SDC) TILE_CELL=$(TILE_CELL) \
	    TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v \
	    TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$$process.spef TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$$process.spef \
	    $(LAYOUT) flow/flat_timing.tcl > $(CHECKS)/flat/$$run.log 2>&1; \
	    grep -E "^(PASS|FAIL|NOTE)" $(CHECKS)/flat/$$run.log; \
	    grep -q "^FLAT TIMING PASS" $(CHECKS)/flat/$$run.log || { echo "flat timing $$run failed"; status=1; }; \
	done; \
	exit $$status

# TARGETS AT EACH LEVEL
# SLVT share, hold buffer area, clock transition and the M6 bands on the routed layouts, then the floorplan check on
# the same layouts for the outline, utilization, channels, pins and chains.
check-targets:
	mkdir -p $(CHECKS)/targets
	@status=0; \
	LEVEL=tile LAYOUT_DEF=$(TILE_ROUTED_DEF) SPEF=$(TILE_SIGNOFF)/parasitics/SS.spef \
	$(CHECK_SESSION) flow/check_targets.tcl > $(CHECKS)/targets/tile.log 2>&1 || status=1; \
	LEVEL=top LAYOUT_DEF=$(TOP_ROUTED_DEF) SPEF=$(TOP_SIGNOFF)/parasitics/SS.spef TILE_LEF=$(CHECK_TILE_LEF) \
	TILE_LIB=$(CHECK_TILE_LIB) TOP_NAME=$(FLAT_TOP_SDC) $(CHECK_SESSION) flow/check_targets.tcl > $(CHECKS)/targets/top.log 2>&1 || status=1; \
	LEVEL=tile LAYOUT_DEF=$(TILE_ROUTED_DEF) SETTINGS=flow/parasitics.tcl \
	$(CHECK_SESSION) flow/check_floorplan.tcl > $(CHECKS)/targets/floorplan_tile.log 2>&1 || status=1; \
	chain=$$(sed -n 's/.*longest chain \([0-9]*\) flops.*/\1/p' $(CHECKS)/targets/floorplan_tile.log); \
	LEVEL=top LAYOUT_DEF=$(TOP_ROUTED_DEF) TILE_LEF=$(CHECK_TILE_LEF) SETTINGS=flow/top/layers.tcl \
	TILE_CHAIN_FLOPS=$${chain:-0} $(CHECK_SESSION) flow/check_floorplan.tcl > $(CHECKS)/targets/floorplan_top.log 2>&1 \
	    || status=1; \
	for level in tile top; do \
	    echo "$$level"; \
	    grep -hE "^(PASS|FAIL)|rror" $(CHECKS)/targets/$$level.log $(CHECKS)/targets/floorplan_$$level.log; \
	done; \
	exit $$status

# FOUR-STATE RESET CHECK
# The RTL, and the synthesized and routed netlists of both levels with the kit's cell models. The kit models only the
# regular threshold voltage, so the low and super-low flavours are copies under their own names. RESET_RUNS can
# narrow the runs while a netlist is missing.
RESET_RUNS ?= rtl synthesized routed
RESET_NETLISTS_synthesized = $(TILE_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST)
RESET_NETLISTS_routed = $(TILE_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v
KIT_MODELS = $(foreach group,INVBUF SIMPLE AO OA,$(PLATFORM_MODELS)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
             $(PLATFORM_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
FLAVOUR_MODELS = $(foreach flavour,L SL,$(foreach model,$(KIT_MODELS), \
                     $(CHECKS)/cells/$(subst _RVT_,_$(flavour)VT_,$(notdir $(model)))))
BENCH_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeregfile_32x46.sv

$(CHECKS)/cells/%.v:
	mkdir -p $(@D)
	flavour=$$(echo $* | sed 's/.*_\(S\?L\)VT_.*/\1/'); \
	sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(PLATFORM_MODELS)/$$(echo $* | sed 's/_S\?LVT_/_RVT_/').v > $@

reset-check: $(FLAVOUR_MODELS)
	mkdir -p $(CHECKS)/reset
	@status=0; \
	for run in $(RESET_RUNS); do \
	    case $$run in \
	        rtl) files="$$($(or $(PYTHON),python3) -c \
	                 "import json; print(' '.join(json.load(open('$(CHECK_DESIGN)'))['files']))") $(KIT_SEQUENTIAL_MODEL)";; \
	        synthesized) files="$(KIT_MODELS) $(FLAVOUR_MODELS) $(RESET_NETLISTS_synthesized)";; \
	        routed) files="$(KIT_MODELS) $(FLAVOUR_MODELS) $(RESET_NETLISTS_routed)";; \
	    esac; \
	    missing=$$(for file in $$files; do [ -f $$file ] || echo $$file; done); \
	    if [ -n "$$missing" ]; then echo "FAIL reset_check $$run: missing" $$missing; status=1; continue; fi; \
	    $(or $(PYTHON),python3) -c "import json; d = json.load(open('$(CHECK_DESIGN)')); \
	        print(''.join('+define+%s=%s\n' % item for item in (d.get('defines') or {}).items()), end='')" \
	        > $(CHECKS)/reset/$$run.f || { echo "FAIL reset_check $$run: $(CHECK_DESIGN) not read"; status=1; continue; }; \
	    printf "%s\n" $$files $(BENCH_MODELS) tb/reset_check_tb.sv >> $(CHECKS)/reset/$$run.f; \
	    $(call SIMULATE,$(CHECKS)/reset/$$run.f,reset_check_tb,) > $(CHECKS)/reset/$$run.log 2>&1; \
	    if [ $$? -eq 0 ] && grep -q "^RESET CHECK PASS" $(CHECKS)/reset/$$run.log; then \
	        echo "PASS reset_check $$run: $$(sed -n 's/^RESET CHECK PASS: //p' $(CHECKS)/reset/$$run.log)"; \
	    else \
	        echo "FAIL reset_check $$run"; grep -hE "ERROR|FAIL|rror" $(CHECKS)/reset/$$run.log | head -5; status=1; \
	    fi; \
	done; \
	exit $$status

# SCAN SHIFT FLUSH
# Each netlist is written from its layout, its chains are traced, and every chain is flushed in Verilator with cells
# read from the slow Liberty and the clock gates modelled in tb/scan. A top chain runs through a tile chain, so a top
# is flushed together with the tile of the same stage. SCAN_RUNS can narrow the runs.
SCAN_RUNS ?= placed_tile routed_tile routed_top
SCAN_LIBERTY = $(foreach flavour,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
                   $(firstword $(wildcard $(PLATFORM_LIBERTY)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))))
SCAN_DEF_placed_tile = $(TILE_PLACED_CHECK_DEF)
SCAN_DEF_placed_top = $(TOP_PLACED_CHECK_DEF)
SCAN_DEF_routed_tile = $(TILE_ROUTED_DEF)
SCAN_DEF_routed_top = $(TOP_ROUTED_DEF)
# The generated C++ is built without optimisation, because its build takes far longer than the flush: about
# 12 minutes on four threads for the placed top, against 73 s for its flush. Verilator runs make itself, which must
# not inherit this make's flags.
SCAN_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
                 -j $(THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

$(CHECKS)/scan/cells.v:
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func -overwrite $(lib);) \
	    write_verilog -noattr $@" > $(@D)/cells.log 2>&1 || { tail -5 $(@D)/cells.log; exit 1; }

scan-flush: $(addprefix scan-flush-,$(SCAN_RUNS))

scan-flush-placed_top: scan-flush-placed_tile
scan-flush-routed_top: scan-flush-routed_tile

scan-flush-%: flush_top = $(if $(findstring _top,$*),lugenda_cst,$(TILE_CELL))
scan-flush-%: flush_tile = $(if $(findstring _top,$*),$(CHECKS)/scan/$(subst _top,_tile,$*)/netlist.v)
scan-flush-%: flush_dir = $(CHECKS)/scan/$*
scan-flush-%: $(CHECKS)/scan/cells.v
	@mkdir -p $(flush_dir)
	@for file in $(SCAN_DEF_$*) $(if $(flush_tile),$(CHECK_TILE_LEF) $(flush_tile)); do \
	    [ -f $$file ] || { echo "FAIL scan_flush $*: missing $$file"; exit 1; }; \
	done
	LAYOUT_DEF=$(SCAN_DEF_$*) NETLIST=$(flush_dir)/netlist.v $(if $(flush_tile),TILE_LEF=$(CHECK_TILE_LEF)) \
	$(LAYOUT) tb/scan/netlist.tcl > $(flush_dir)/netlist.log 2>&1 \
	    || { echo "FAIL scan_flush $*: no netlist"; tail -5 $(flush_dir)/netlist.log; exit 1; }
	$(or $(PYTHON),python3) tb/scan/scan_chains.py --top $(flush_top) --table $(flush_dir)/chains.txt \
	    $(flush_tile) $(flush_dir)/netlist.v
	MAKEFLAGS= $(SCAN_VERILATOR) --top-module scan_flush_tb -DSCAN_TOP=$(flush_top) \
	    -DSCAN_CHAINS=$$(wc -l < $(flush_dir)/chains.txt) --Mdir $(flush_dir)/obj $(CHECKS)/scan/cells.v \
	    tb/scan/clock_gate_cells.v $(BENCH_MODELS) $(flush_tile) $(flush_dir)/netlist.v tb/scan/scan_flush_tb.sv \
	    > $(flush_dir)/build.log 2>&1 \
	    || { echo "FAIL scan_flush $*: the netlist does not build"; grep -m5 "%Error" $(flush_dir)/build.log; exit 1; }
	$(flush_dir)/obj/Vscan_flush_tb +chains=$(flush_dir)/chains.txt +verilator+rand+reset+2 \
	    > $(flush_dir)/flush.log 2>&1; \
	if [ $$? -eq 0 ] && grep -q "^SCAN FLUSH PASS" $(flush_dir)/flush.log; then \
	    echo "PASS scan_flush $*: $$(sed -n 's/^SCAN FLUSH PASS: //p' $(flush_dir)/flush.log)"; \
	else \
	    echo "FAIL scan_flush $*"; grep -hE "ERROR|FAIL" $(flush_dir)/flush.log | head -5; exit 1; \
	fi

# ECO READINESS
# Per level and mode, from the sign-off runs' own extraction of the routed layouts: hold endpoints under 16 and 10 ps
# at the fast corner (with FF parasitics) and signal nets between 100 and 150 ps at the slow corner (with SS
# parasitics), against the ECO's budget of 4% of the instances. These are counts for planning, not checks.
ECO_TILE_DB ?= build/lugenda_tile/eco/5_3_hold_eco.odb
ECO_TOP_DB ?= build/lugenda_cst/eco/5_3_hold_eco.odb
ECO_TOP_TILE_LIB_slow ?= build/lugenda_tile/views/lugenda_tile_slow.lib
ECO_TOP_TILE_LIB_fast ?= build/lugenda_tile/views/lugenda_tile_fast.lib

.PHONY: eco-readiness
eco-readiness:
	mkdir -p $(CHECKS)/eco
	@for file in $(ECO_TILE_DB) $(ECO_TOP_DB) $(TILE_SIGNOFF)/parasitics/SS.spef $(TILE_SIGNOFF)/parasitics/FF.spef \
	             $(TOP_SIGNOFF)/parasitics/SS.spef $(TOP_SIGNOFF)/parasitics/FF.spef; do \
	    [ -f $$file ] || { echo "eco readiness: missing $$file"; exit 1; }; \
	done
	@for mode in func shift; do \
	    for spef in SS FF; do \
	        LAYOUT_DB=$(ECO_TILE_DB) SPEF=$(TILE_SIGNOFF)/parasitics/$$spef.spef SDC_FILE=constraints/lugenda_tile.$$mode.sdc \
	        REPORT=$(CHECKS)/eco/tile_$${mode}_$$spef THREADS=$(THREADS) $(LAYOUT) flow/lugenda_tile.timing.tcl \
	            > $(CHECKS)/eco/tile_$${mode}_$$spef.log 2>&1 || { tail -5 $(CHECKS)/eco/tile_$${mode}_$$spef.log; exit 1; }; \
	    done; \
	    for corner in slow fast; do \
	        spef=$$( [ $$corner = slow ] && echo SS || echo FF ); \
	        tile_lib=$$( [ $$corner = slow ] && echo $(ECO_TOP_TILE_LIB_slow) || echo $(ECO_TOP_TILE_LIB_fast) ); \
	        REPORT=$(CHECKS)/eco/top_$${mode}_$$spef MODE=$$mode CORNER=$$corner LAYOUT_DB=$(ECO_TOP_DB) \
	        SPEF=$(TOP_SIGNOFF)/parasitics/$$spef.spef SDC_FILE=constraints/lugenda_cst.$$mode.sdc TILE_LIB=$$tile_lib \
	        THREADS=$(THREADS) $(LAYOUT) flow/top/routed_timing.tcl > $(CHECKS)/eco/top_$${mode}_$$spef.log 2>&1 \
	            || { tail -5 $(CHECKS)/eco/top_$${mode}_$$spef.log; exit 1; }; \
	    done; \
	done
	@for mode in func shift; do \
	    echo "tile $$mode, hold at FF:"; grep "endpoints under" $(CHECKS)/eco/tile_$${mode}_FF.slack.rpt; \
	    echo "tile $$mode, transitions at SS:"; cat $(CHECKS)/eco/tile_$${mode}_SS.eco.rpt; \
	    echo "top $$mode, hold at FF:"; grep "endpoints under" $(CHECKS)/eco/top_$${mode}_FF.slack.rpt; \
	    echo "top $$mode, transitions at SS:"; cat $(CHECKS)/eco/top_$${mode}_SS.eco.rpt; \
	done | tee $(CHECKS)/eco/readiness.rpt
