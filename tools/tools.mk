THREADS ?= 4

SYNTHESIS = gatesyn tools/synthesis.tcl
LAYOUT = env LAYOUT_OPTIONS=tools/layout_options.tcl laypnr -no_init -no_splash -threads $(THREADS) -exit
VIEWER = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit
STREAM = $(or $(PYTHON_EXE),python3)

TOOL_FILES = tools/tools.mk tools/synthesis.tcl tools/layout_options.tcl

# EQUIVALENCE
# $(1) top, $(2) Liberty files, macros last, $(3) black boxes, $(4) outputs that the netlist lacks, $(5) reference file,
# $(6) RTL. The checker reads the job file made from the template, in its own folder.
EQUIVALENCE_REFERENCE = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --blackbox ,$(3)) \
                        $(addprefix --remove-port ,$(4)) -o $(5) --findings $(5).findings $(6)
EQUIVALENCE_JOB = tools/equivalence.yaml
EQUIVALENCE = eqcheck --config

# SIMULATION
# $(1) file list, $(2) top, $(3) plusargs. Four-state, with the kit's sequential cells for the clock gates.
SIMULATE = poppy sim -f $(1) --top $(2) $(3)
KIT_SEQUENTIAL_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# UNIT BENCH
# $(1) top, $(2) sources, $(3) build folder.
UNIT_BENCH = verilator --binary -Wno-fatal --top-module $(1) --Mdir $(3) $(2) && $(3)/V$(1)
