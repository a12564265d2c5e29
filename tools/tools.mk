THREADS ?= 4

SYNTHESIS = gatesyn tools/synthesis.tcl
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit
VIEWER = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

TOOL_FILES = tools/tools.mk tools/synthesis.tcl

# EQUIVALENCE
# $(1) top, $(2) Liberty files, macros last, $(3) black boxes, $(4) outputs that the netlist lacks, $(5) reference file,
# $(6) RTL. The checker reads the job file made from the template, in its own folder.
EQUIVALENCE_REFERENCE = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --blackbox ,$(3)) \
                        $(addprefix --remove-port ,$(4)) -o $(5) --findings $(5).findings $(6)
EQUIVALENCE_JOB = tools/equivalence.yaml
EQUIVALENCE = eqcheck --config
