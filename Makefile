# Lugenda-CST: build, test and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4

export PATH := $(PATH)

include tools/tools.mk
include flow/flow.mk
-include flow/top.mk

.PHONY: all test cases lint sim sim-all signoff-function signoff-early check-floorplan clean help

all: place-tile place-top

help:
	@echo "make test              what CI runs"
	@echo "make cases             regenerate the bench vectors from the reference model"
	@echo "make lint              lint the RTL"
	@echo "make sim TEST=name     one bench run in the simulator"
	@echo "make synth-tile place-tile synth-top place-top"

# BENCH VECTORS
cases:
	$(PYTHON) model/gen_cases.py tests/cases

# FUNCTION
signoff-function:
	signoff run signoff/lugenda_cst.toml --only lock,design,bench,mutants --out build/signoff/function_cst
	signoff run signoff/lugenda_tile.toml --only lock,design,bench,mutants --out build/signoff/function_tile

test: signoff-function place-tile equivalence-tile signoff-early check-floorplan
