THREADS ?= 4

SYNTHESIS = gatesyn tools/synthesis.tcl
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit
VIEWER = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

TOOL_FILES = tools/tools.mk tools/synthesis.tcl
