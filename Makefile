# ------------------------------------------------------------------
# Makefile : build, check and sign-off targets of the efu block
# ------------------------------------------------------------------

PYTHON ?= python3
BUILD  ?= build

include tools/tools.mk
include tools/pnr.mk
include tools/sim.mk

.PHONY: test ci signoff lint vectors sweep check-vectors signoff-function early check-floorplan check-placed check-targets reset-paths picture

# ------------------------------------------------------------------
# Model, tables and vectors
# ------------------------------------------------------------------

vectors:
	$(PYTHON) model/gen.py

sweep:
	$(PYTHON) model/sweep.py --count 100000

# The committed tables and vectors must be what the model generates.
check-vectors:
	rm -rf $(BUILD)/vectors
	mkdir -p $(BUILD)/vectors
	$(PYTHON) model/gen.py --out $(BUILD)/vectors
	diff -r -x '*.txt' tests/cases $(BUILD)/vectors

# ------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The cell models are the bench's own and are read for their ports only.
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-LATCH -Irtl --top-module efu \
	    scripts/lint.vlt tb/models/*.v $(RTL_FILES)

# ------------------------------------------------------------------
# Sign-off checks on the sources
# ------------------------------------------------------------------

signoff-function:
	signoff run signoff/efu.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# ------------------------------------------------------------------
# Checks on the synthesized netlist
# ------------------------------------------------------------------

# No path from a reset pin into a table macro but through a register.
reset-paths: $(SYNTH_NETLIST)
	NETLIST=$(SYNTH_NETLIST) sta -no_splash -exit scripts/check_reset_paths.tcl

# ------------------------------------------------------------------
# Checks on the placed design
# ------------------------------------------------------------------

PLACED_DEF = $(PNR_RESULTS)/3_place.def

early: $(PLACED_DEF)
	signoff run signoff/efu.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check-floorplan: $(PLACED_DEF)
	openroad -no_splash -exit -threads 4 scripts/check_floorplan.tcl

check-placed: $(PLACED_DEF)
	openroad -no_splash -exit -threads 4 scripts/check_placed.tcl

# SLVT share and aspect ratio
check-targets: $(PLACED_DEF)
	openroad -no_splash -exit -threads 4 scripts/check_targets.tcl

picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl

# ------------------------------------------------------------------
# Sign-off from a clean checkout
# ------------------------------------------------------------------

FINAL_DEF     = $(BUILD)/final/efu.def
FINAL_NETLIST = $(BUILD)/final/efu.v

# The whole flow to GDS and the hand-off views, the sign-off command, and
# the project's own checks on the final layout. Every step runs, and the
# target fails at the end if any of them failed.
signoff: synth
	$(MAKE) pnr-all
	status=0; \
	signoff run signoff/efu.toml --out $(BUILD)/signoff/efu || status=1; \
	$(MAKE) reset-paths || status=1; \
	CHECK_DEF=$(FINAL_DEF) openroad -no_splash -exit -threads 4 scripts/check_targets.tcl || status=1; \
	openroad -no_splash -exit -threads 4 scripts/check_floorplan.tcl || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) xprop XPROP_NETLIST=$(FINAL_NETLIST) || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

ci: lint check-vectors signoff-function synth reset-paths pnr-place equivalence-placed early \
    check-floorplan check-placed check-targets scan-shift xprop

# The netlist proved in CI is the placed one, with scan swapped and stitched.
equivalence-placed: $(PNR_RESULTS)/3_place.v
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(PNR_RESULTS)/3_place.v

test: ci
