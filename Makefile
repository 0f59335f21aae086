# ------------------------------------------------------------------
# Makefile : build, check and sign-off targets of the efu block
# ------------------------------------------------------------------

PYTHON ?= python3
BUILD  ?= build

# A faster grade of the block (GRADE=1ghz) or its compact derivative
# (GRADE=compact) builds in a folder of its own, from its own design
# description, flow settings and sign-off configuration. A grade that
# keeps the block's netlist names the block's build folder as
# SYNTH_BUILD, and its synthesis is then the block's.
GRADE ?=

ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
BUILD       := build/$(GRADE)
DESIGN_JSON := design_$(GRADE).json
PNR_CONFIG  := $(CURDIR)/flow/config_$(GRADE).mk
PNR_WORK    := $(CURDIR)/$(BUILD)/flow
PNR_NETLIST := $(CURDIR)/$(or $(SYNTH_BUILD),$(BUILD))/synth/efu.v
FINAL_DIR   := $(CURDIR)/$(BUILD)/final
FINAL_B_DIR := $(CURDIR)/$(BUILD)/final_b
FINAL_C_DIR := $(CURDIR)/$(BUILD)/final_c
export PNR_WORK PNR_NETLIST PNR_CONFIG FINAL_DIR FINAL_B_DIR FINAL_C_DIR
endif

include tools/tools.mk
include tools/pnr.mk
include tools/sim.mk

# The table macros of the design description, for the checks, pictures
# and views that read their LEF and Liberty
export MACRO_NAMES := $(SYNTH_MACROS)

.PHONY: test ci signoff lint vectors sweep check-vectors signoff-function signoff-function-b signoff-function-c early check-floorplan check-placed check-targets reset-paths picture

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

# Stepping B's patched RTL and bench, of the grade when GRADE is set.
signoff-function-b: stepping-b-sources
	signoff run signoff/efu$(if $(GRADE),_$(GRADE))_b.toml --only lock,design,bench --out $(BUILD)/signoff/function_b

# Stepping C's, of a derivative that has one
signoff-function-c: stepping-c-sources
	signoff run signoff/efu_$(GRADE)_c.toml --only lock,design,bench --out $(BUILD)/signoff/function_c

# ------------------------------------------------------------------
# Surviving mutant of reconstruction
# ------------------------------------------------------------------

MUTANT_BUILD = $(abspath $(BUILD))/mutant

.PHONY: mutant-survivor

# The proof file's paths are relative to its folder. The tasks recon and
# reduce must pass, and recon_open, recon_other and reduce_tight must end
# with a counterexample, for which the prover exits with 2.
mutant-survivor:
	rm -rf $(MUTANT_BUILD)
	mkdir -p $(MUTANT_BUILD)
	cd tests/unit/recon_mutant && for task in recon reduce; do \
	  sby -f -d $(MUTANT_BUILD)/$$task recon_mutant.sby $$task > $(MUTANT_BUILD)/$$task.log; status=$$?; \
	  grep -E 'DONE' $(MUTANT_BUILD)/$$task.log; test $$status -eq 0 || exit 1; done
	cd tests/unit/recon_mutant && for task in recon_open recon_other reduce_tight; do \
	  sby -f -d $(MUTANT_BUILD)/$$task recon_mutant.sby $$task > $(MUTANT_BUILD)/$$task.log; status=$$?; \
	  grep -E 'DONE|failed assertion' $(MUTANT_BUILD)/$$task.log; test $$status -eq 2 || exit 1; done

# ------------------------------------------------------------------
# Mutants of the two-unit build
# ------------------------------------------------------------------

# Each patch in tests/mutants/two/ spoils the block built with two units,
# in a copy of the project. The sign-off command's bench builds the block
# with three units, which such a mutant leaves as it is, so only the
# bench's two-unit runs and the array unit test are run.
MUTANT_TWO_BUILD = $(abspath $(BUILD))/mutants_two

.PHONY: mutants-two

mutants-two:
	rm -rf $(MUTANT_TWO_BUILD)
	mkdir -p $(MUTANT_TWO_BUILD)/src
	rsync -a --exclude /build --exclude /.git ./ $(MUTANT_TWO_BUILD)/src/
	$(PYTHON) scripts/run_mutants.py --project-copy --design design.json --sources $(MUTANT_TWO_BUILD)/src \
	  --mutants tests/mutants/two --work $(MUTANT_TWO_BUILD)/work --config signoff/efu.toml \
	  --unit 'make -s -C {sources} bench-two unit-array' --unit-only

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
	$(LAYOUT_CHECK) scripts/check_floorplan.tcl

check-placed: $(PLACED_DEF)
	$(LAYOUT_CHECK) scripts/check_placed.tcl

# SLVT share and aspect ratio
check-targets: $(PLACED_DEF)
	$(LAYOUT_CHECK) scripts/check_targets.tcl

picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/picture.tcl

# ------------------------------------------------------------------
# Stepping B sources
# ------------------------------------------------------------------

# Stepping A's RTL and bench stay as they are. Stepping B's are a copy
# with the patches in eco/ applied, and its design.json names the copy.
# A grade's stepping B also gets the grade's own description of the
# patched copy.
B_BUILD       = $(BUILD)/b
B_SOURCES     = $(B_BUILD)/src
B_DESIGN_JSON = $(B_SOURCES)/$(notdir $(DESIGN_JSON))

.PHONY: stepping-b-sources

stepping-b-sources:
	rm -rf $(B_SOURCES)
	mkdir -p $(B_SOURCES)
	cp -r rtl tb design.json $(B_SOURCES)/
	for patch in $(sort $(wildcard eco/*.patch)); do patch -p1 -s -d $(B_SOURCES) < $$patch || exit 1; done
	$(PYTHON) scripts/relocate_design.py $(B_SOURCES) $(if $(GRADE),--grade $(DESIGN_JSON))

# ------------------------------------------------------------------
# Stepping C sources
# ------------------------------------------------------------------

# Stepping C of a derivative is stepping B's copy with the patches in
# eco/c/ applied on top, so B's patches are never copied.
C_BUILD       = $(BUILD)/c
C_SOURCES     = $(C_BUILD)/src
C_DESIGN_JSON = $(C_SOURCES)/$(notdir $(DESIGN_JSON))

.PHONY: stepping-c-sources

stepping-c-sources:
	rm -rf $(C_SOURCES)
	mkdir -p $(C_SOURCES)
	cp -r rtl tb design.json $(C_SOURCES)/
	for patch in $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/c/*.patch)); do \
	  patch -p1 -s -d $(C_SOURCES) < $$patch || exit 1; done
	$(PYTHON) scripts/relocate_design.py $(C_SOURCES) $(if $(GRADE),--grade $(DESIGN_JSON))

# ------------------------------------------------------------------
# Stepping B against stepping A
# ------------------------------------------------------------------

PDK_ROOT  ?= /opt/pdk
LAYER_MAP ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap

.PHONY: xor-below-m1

# Every layer below M1 must be the same in both steppings.
xor-below-m1:
	$(PYTHON) scripts/xor_below_m1.py --layermap $(LAYER_MAP) $(BUILD)/final/efu.gds $(BUILD)/final_b/efu.gds

# ------------------------------------------------------------------
# Sign-off from a clean checkout
# ------------------------------------------------------------------

FINAL_DEF       = $(BUILD)/final/efu.def
FINAL_NETLIST   = $(BUILD)/final/efu.v
FINAL_B_DEF     = $(BUILD)/final_b/efu.def
FINAL_B_NETLIST = $(BUILD)/final_b/efu.v

# Stepping B's synthesis, equivalence and four-state run read its patched
# sources and keep their files under build/b.
B_MAKE = $(MAKE) DESIGN_JSON=$(B_DESIGN_JSON) BUILD=$(B_BUILD) SYNTH_BUILD=

.PHONY: layouts own-checks spares-list equivalence-b release

# Stepping A through the whole flow, then stepping B as a metal-only
# change of A's final database.
layouts: synth
	$(MAKE) pnr-all
	$(MAKE) stepping-b-sources
	$(B_MAKE) synth
	$(MAKE) pnr-stepping-b final-copies-b

# The list is committed, so each layout's rebuilt section must equal
# its section there. spares-doc writes the list from both layouts.
SPARES_SECTION ?= 1 The 900 MHz block
SPARES_REPORT   = $(PYTHON) scripts/spares_report.py --a $(FINAL_DEF) --b $(FINAL_B_DEF) \
                  --section '$(SPARES_SECTION)' --out $(BUILD)/spares.rst

.PHONY: spares-doc

spares-list:
	$(SPARES_REPORT) --compare doc/spares.rst

spares-doc:
	$(SPARES_REPORT)
	$(MAKE) --no-print-directory GRADE=1ghz spares-section
	$(MAKE) --no-print-directory GRADE=compact spares-section spares-section-c
	$(MAKE) --no-print-directory GRADE=wide spares-section spares-section-c
	{ $(PYTHON) scripts/spares_report.py --header; \
	  cat $(BUILD)/spares.rst $(BUILD)/1ghz/spares.rst $(BUILD)/compact/spares.rst $(BUILD)/compact/spares_c.rst \
	    $(BUILD)/wide/spares.rst $(BUILD)/wide/spares_c.rst; } > doc/spares.rst

.PHONY: spares-section spares-section-c
spares-section:
	$(SPARES_REPORT)

spares-section-c:
	$(SPARES_C_REPORT)

# Stepping B's final netlist against its patched RTL.
equivalence-b:
	$(B_MAKE) equivalence EQUIVALENCE_NETLIST=$(abspath $(FINAL_B_NETLIST)) EQUIVALENCE_SPARE_REGISTER=u_regport.oor_sticky

# The project's own checks on both final layouts. Every check runs, and
# the target fails at the end if any of them failed.
own-checks:
	status=0; \
	$(MAKE) reset-paths || status=1; \
	$(B_MAKE) reset-paths || status=1; \
	$(LAYOUT_CHECK) scripts/check_floorplan.tcl || status=1; \
	CHECK_DEF=$(FINAL_DEF) $(LAYOUT_CHECK) scripts/check_targets.tcl || status=1; \
	CHECK_DEF=$(FINAL_B_DEF) $(LAYOUT_CHECK) scripts/check_targets.tcl || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(B_MAKE) scan-shift SCAN_NETLIST=$(abspath $(FINAL_B_NETLIST)) || status=1; \
	$(MAKE) xprop XPROP_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(B_MAKE) xprop XPROP_NETLIST=$(abspath $(FINAL_B_NETLIST)) || status=1; \
	$(MAKE) xor-below-m1 || status=1; \
	$(MAKE) spares-list || status=1; \
	$(MAKE) equivalence-b || status=1; \
	$(MAKE) mutant-survivor || status=1; \
	exit $$status

# Both steppings to GDS, both whole sign-off runs, the own checks and the
# hand-off views. Every step runs, and the target fails at the end if any
# of them failed.
signoff: layouts
	status=0; \
	signoff run signoff/efu.toml --out $(BUILD)/signoff/efu || status=1; \
	signoff run signoff/efu_b.toml --out $(BUILD)/signoff/efu_b || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) handoff || status=1; \
	test $$status -eq 0 && $(MAKE) release || status=1; \
	exit $$status

# The release bars, once both steppings are signed off.
release:
	signoff run signoff/efu.toml --release --out $(BUILD)/signoff/efu_release
	signoff run signoff/efu_b.toml --release --out $(BUILD)/signoff/efu_b_release

# ------------------------------------------------------------------
# Faster grade
# ------------------------------------------------------------------

# The 1.0 GHz grade is stepping A's RTL, outline, pins and macros, built
# in build/1ghz from its own synthesis at its own period. The compact
# derivative is the block's netlist on a smaller outline, built in
# build/compact.
.PHONY: signoff-1ghz signoff-compact grade-layout grade-own-checks grade-own-checks-b grade-signoff grade-early \
  grade-check-floorplan

signoff-1ghz:
	$(MAKE) GRADE=1ghz grade-signoff

signoff-compact:
	$(MAKE) GRADE=compact grade-signoff

# Synthesis and the whole layout flow to GDS, then stepping B as a
# metal-only change of the grade's final database
grade-layout: synth
	$(MAKE) pnr-all
	$(MAKE) stepping-b-sources
	$(B_MAKE) synth
	$(MAKE) pnr-stepping-b final-copies-b

# The project's own checks on both steppings of the grade. Every check
# runs, and the target fails at the end if any of them failed.
grade-own-checks:
	@test -n "$(GRADE)" || { echo "GRADE is not set"; exit 1; }
	status=0; \
	$(MAKE) reset-paths || status=1; \
	CHECK_DEF=$(PNR_RESULTS)/3_place.def CHECK_FLOORPLAN_DEF=$(PNR_RESULTS)/2_floorplan.def \
	  $(LAYOUT_CHECK) scripts/check_floorplan.tcl || status=1; \
	CHECK_DEF=$(FINAL_DIR)/efu.def $(LAYOUT_CHECK) scripts/check_targets.tcl || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_DIR)/efu.v || status=1; \
	$(MAKE) xprop XPROP_NETLIST=$(FINAL_DIR)/efu.v || status=1; \
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(FINAL_DIR)/efu.v || status=1; \
	$(MAKE) grade-own-checks-b || status=1; \
	exit $$status

# Stepping B's own checks, against stepping A where they compare
grade-own-checks-b:
	@test -n "$(GRADE)" || { echo "GRADE is not set"; exit 1; }
	status=0; \
	$(B_MAKE) reset-paths || status=1; \
	CHECK_STEPPING=B CHECK_DEF=$(FINAL_B_DEF) CHECK_FLOORPLAN_DEF=$(PNR_RESULTS)/2_floorplan.def \
	  $(LAYOUT_CHECK) scripts/check_floorplan.tcl || status=1; \
	CHECK_DEF=$(FINAL_B_DEF) $(LAYOUT_CHECK) scripts/check_targets.tcl || status=1; \
	$(B_MAKE) scan-shift SCAN_NETLIST=$(abspath $(FINAL_B_NETLIST)) || status=1; \
	$(B_MAKE) xprop XPROP_NETLIST=$(abspath $(FINAL_B_NETLIST)) || status=1; \
	$(MAKE) xor-below-m1 || status=1; \
	$(MAKE) spares-list || status=1; \
	$(MAKE) equivalence-b || status=1; \
	$(MAKE) stepping-b-paths || status=1; \
	exit $$status

# Layout, own checks, hand-off views of every stepping and the release
# runs. The release run is the whole sign-off with the release bars
# added, so the plain run is not repeated before it. A grade with a
# stepping C (GRADE_STEPPINGS in its settings) builds it after B.
GRADE_STEPPINGS ?= A B

grade-signoff: grade-layout
	@test -n "$(GRADE)" || { echo "GRADE is not set"; exit 1; }
	status=0; \
	$(if $(filter C,$(GRADE_STEPPINGS)),$(MAKE) grade-layout-c || status=1;) \
	$(MAKE) grade-own-checks || status=1; \
	$(if $(filter C,$(GRADE_STEPPINGS)),$(MAKE) grade-own-checks-c || status=1;) \
	$(MAKE) handoff STEPPING='$(GRADE_STEPPINGS)' || status=1; \
	signoff run signoff/efu_$(GRADE).toml --release --out $(BUILD)/signoff/efu_$(GRADE)_release || status=1; \
	signoff run signoff/efu_$(GRADE)_b.toml --release --out $(BUILD)/signoff/efu_$(GRADE)_b_release || status=1; \
	$(if $(filter C,$(GRADE_STEPPINGS)),signoff run signoff/efu_$(GRADE)_c.toml --release \
	  --out $(BUILD)/signoff/efu_$(GRADE)_c_release || status=1;) \
	exit $$status

# The grade through placement, as CI runs it
grade-early:
	@test -n "$(GRADE)" || { echo "GRADE is not set"; exit 1; }
	$(MAKE) synth
	$(MAKE) pnr-place
	signoff run signoff/efu_$(GRADE).toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early

grade-check-floorplan:
	@test -n "$(GRADE)" || { echo "GRADE is not set"; exit 1; }
	CHECK_DEF=$(PNR_RESULTS)/3_place.def CHECK_FLOORPLAN_DEF=$(PNR_RESULTS)/2_floorplan.def \
	  $(LAYOUT_CHECK) scripts/check_floorplan.tcl

# ------------------------------------------------------------------
# Stepping C of a derivative
# ------------------------------------------------------------------

# Stepping C is built from stepping B's final database, so it follows
# grade-layout. Its synthesis, equivalence and four-state run read its
# patched sources and keep their files under build/GRADE/c. A grade
# has a stepping C when its settings list it in GRADE_STEPPINGS.
C_MAKE          = $(MAKE) DESIGN_JSON=$(C_DESIGN_JSON) BUILD=$(C_BUILD) SYNTH_BUILD=
FINAL_C_DEF     = $(BUILD)/final_c/efu.def
FINAL_C_NETLIST = $(BUILD)/final_c/efu.v
PLAN_FLOP       = $$(sed -n 's/^flop  *//p' $(PNR_WORK)/results/asap7/efu/$(1)/6_0_stepping_$(1)_plan.txt)

.PHONY: grade-layout-c grade-own-checks-c equivalence-c xor-below-m1-c mutants-c

grade-layout-c:
	@test -n "$(filter C,$(GRADE_STEPPINGS))" || { echo "GRADE=$(GRADE) has no stepping C"; exit 1; }
	$(MAKE) stepping-c-sources
	$(C_MAKE) synth
	$(MAKE) pnr-stepping-c final-copies-c

# Stepping C's final netlist against its patched RTL. Both connected
# spare flops are named after the registers that they hold.
equivalence-c:
	$(C_MAKE) equivalence EQUIVALENCE_NETLIST=$(abspath $(FINAL_C_NETLIST)) \
	  EQUIVALENCE_SPARE_REGISTER=u_regport.oor_sticky=$(call PLAN_FLOP,b),u_regport.oor_high_flag=$(call PLAN_FLOP,c)

# Every layer below M1 must be the same as in steppings A and B.
xor-below-m1-c:
	status=0; \
	$(PYTHON) scripts/xor_below_m1.py --layermap $(LAYER_MAP) $(BUILD)/final/efu.gds $(BUILD)/final_c/efu.gds || status=1; \
	$(PYTHON) scripts/xor_below_m1.py --layermap $(LAYER_MAP) $(BUILD)/final_b/efu.gds $(BUILD)/final_c/efu.gds || status=1; \
	exit $$status

# Each patch in the grade's folders of stepping C's mutants (MUTANTS_C in
# its settings) spoils stepping C's RTL in a copy of its sources, and the
# bench must fail on it.
MUTANT_C_BUILD = $(C_BUILD)/mutants

mutants-c:
	@test -n "$(filter C,$(GRADE_STEPPINGS))" || { echo "GRADE=$(GRADE) has no stepping C"; exit 1; }
	$(PYTHON) scripts/run_mutants.py --sources $(C_SOURCES) --design $(notdir $(DESIGN_JSON)) --mutants $(MUTANTS_C) \
	  --work $(MUTANT_C_BUILD) --config signoff/efu_$(GRADE)_c.toml

# The grade's settings name stepping C's section of the list.
SPARES_C_REPORT  = $(PYTHON) scripts/spares_report.py --a $(FINAL_B_DEF) --b $(FINAL_C_DEF) --steppings B C \
                   --section '$(SPARES_C_SECTION)' --out $(BUILD)/spares_c.rst

# The project's own checks on stepping C. Every check runs, and the
# target fails at the end if any of them failed.
grade-own-checks-c:
	@test -n "$(filter C,$(GRADE_STEPPINGS))" || { echo "GRADE=$(GRADE) has no stepping C"; exit 1; }
	status=0; \
	$(C_MAKE) reset-paths || status=1; \
	CHECK_STEPPING=C CHECK_DEF=$(FINAL_C_DEF) CHECK_FLOORPLAN_DEF=$(PNR_RESULTS)/2_floorplan.def \
	  $(LAYOUT_CHECK) scripts/check_floorplan.tcl || status=1; \
	CHECK_DEF=$(FINAL_C_DEF) $(LAYOUT_CHECK) scripts/check_targets.tcl || status=1; \
	$(C_MAKE) scan-shift SCAN_NETLIST=$(abspath $(FINAL_C_NETLIST)) || status=1; \
	$(C_MAKE) xprop XPROP_NETLIST=$(abspath $(FINAL_C_NETLIST)) || status=1; \
	$(MAKE) xor-below-m1-c || status=1; \
	$(SPARES_C_REPORT) --compare doc/spares.rst || status=1; \
	$(MAKE) equivalence-c || status=1; \
	$(MAKE) stepping-c-paths || status=1; \
	$(MAKE) mutants-c || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Wide-table derivative
# ------------------------------------------------------------------

# The wide-table derivative is built in build/wide from its own synthesis
# of design_wide.json. Its steppings B and C are metal-only changes of its
# stepping A and of B, from the same patches and scripts as the compact
# derivative's.
.PHONY: signoff-wide wide-signoff wide-layout wide-own-checks mutants-wide mutants-wide-b mutants-wide-c

signoff-wide:
	$(MAKE) GRADE=wide wide-signoff

wide-layout: synth
	@test "$(GRADE)" = wide || { echo "GRADE=wide is needed"; exit 1; }
	$(MAKE) grade-layout
	$(MAKE) grade-layout-c

# Each patch in tests/mutants/wide/ spoils the wide-table unit in a copy of
# the project, and the bench or the table unit's own test must fail on it.
# The sign-off configuration names its sources relative to the project,
# so the bench runs from the copy. For steppings B and C the copy first
# makes the stepping's patched sources from its spoilt RTL, and the bench
# runs on those. The unit test reads the copy's own table unit.
MUTANT_WIDE_BUILD = $(abspath $(BUILD))/mutants
MUTANT_WIDE_COPY  = rm -rf $(MUTANT_WIDE_BUILD)/$(1) && mkdir -p $(MUTANT_WIDE_BUILD)/$(1)/src && \
                    rsync -a --exclude /build --exclude /.git ./ $(MUTANT_WIDE_BUILD)/$(1)/src/

mutants-wide:
	$(call MUTANT_WIDE_COPY,a)
	$(PYTHON) scripts/run_mutants.py --project-copy --design design_wide.json --sources $(MUTANT_WIDE_BUILD)/a/src \
	  --mutants tests/mutants/wide --work $(MUTANT_WIDE_BUILD)/a/work --config signoff/efu_wide.toml \
	  --unit 'make -s -C {sources} unit-tables-wide'

mutants-wide-b:
	$(call MUTANT_WIDE_COPY,b)
	$(PYTHON) scripts/run_mutants.py --project-copy --design design_wide.json --sources $(MUTANT_WIDE_BUILD)/b/src \
	  --mutants tests/mutants/wide --work $(MUTANT_WIDE_BUILD)/b/work --config signoff/efu_wide_b.toml \
	  --prepare 'make -s -C {sources} GRADE=wide stepping-b-sources' --unit 'make -s -C {sources} unit-tables-wide'

mutants-wide-c:
	$(call MUTANT_WIDE_COPY,c)
	$(PYTHON) scripts/run_mutants.py --project-copy --design design_wide.json --sources $(MUTANT_WIDE_BUILD)/c/src \
	  --mutants tests/mutants/wide --work $(MUTANT_WIDE_BUILD)/c/work --config signoff/efu_wide_c.toml \
	  --prepare 'make -s -C {sources} GRADE=wide stepping-c-sources' --unit 'make -s -C {sources} unit-tables-wide'

# The project's own checks on the derivative's three steppings. Every
# check runs, and the target fails at the end if any of them failed.
wide-own-checks:
	@test "$(GRADE)" = wide || { echo "GRADE=wide is needed"; exit 1; }
	status=0; \
	$(MAKE) reset-paths || status=1; \
	CHECK_DEF=$(PNR_RESULTS)/3_place.def CHECK_FLOORPLAN_DEF=$(PNR_RESULTS)/2_floorplan.def \
	  $(LAYOUT_CHECK) scripts/check_floorplan.tcl || status=1; \
	CHECK_DEF=$(FINAL_DIR)/efu.def $(LAYOUT_CHECK) scripts/check_targets.tcl || status=1; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_DIR)/efu.v || status=1; \
	$(MAKE) xprop XPROP_NETLIST=$(FINAL_DIR)/efu.v || status=1; \
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(FINAL_DIR)/efu.v || status=1; \
	$(MAKE) grade-own-checks-b || status=1; \
	$(MAKE) grade-own-checks-c || status=1; \
	$(MAKE) stepping-c-paths-a || status=1; \
	$(MAKE) unit-tables-wide || status=1; \
	$(MAKE) unit-wide-steppings || status=1; \
	$(MAKE) mutants-wide || status=1; \
	$(MAKE) mutants-wide-b || status=1; \
	$(MAKE) mutants-wide-c || status=1; \
	exit $$status

# Layout of the three steppings, own checks, hand-off views and the
# release runs
wide-signoff: wide-layout
	status=0; \
	$(MAKE) wide-own-checks || status=1; \
	$(MAKE) handoff STEPPING='$(GRADE_STEPPINGS)' || status=1; \
	for stepping in "" _b _c; do \
	  signoff run signoff/efu_wide$$stepping.toml --release --out $(BUILD)/signoff/efu_wide$${stepping}_release || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

.PHONY: handoff handoff-stepping reset-outputs

# Both steppings unless STEPPING names one. Every routed database is
# looked for before any view is written, so a missing stepping B stops
# the target at once.
STEPPING ?= A B

handoff:
	for stepping in $(STEPPING); do $(MAKE) --no-print-directory handoff-database HANDOFF_STEPPING=$$stepping || exit 1; done
	for stepping in $(STEPPING); do $(MAKE) handoff-stepping HANDOFF_STEPPING=$$stepping || exit 1; done

# The SDC of each mode needs the netlist and SPEF of the first layout
# pass, and the timing models of the second pass are written from it.
handoff-stepping:
	$(MAKE) handoff-layout
	pids=""; \
	for mode in func shift; do \
	  FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_MODE=$$mode HANDOFF_STEPPING=$(HANDOFF_STEPPING) \
	    sta -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$$mode.log 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in func shift; do test -s $(HANDOFF_DIR)/efu_$$mode.sdc || status=1; done; \
	test $$status -eq 0 || { tail -5 $(HANDOFF_WORK)/sdc_*.log; exit 1; }
	$(MAKE) handoff-models
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/handoff_check.py $(HANDOFF_DIR) $(HANDOFF_WORK)/6_final.def --logs $(HANDOFF_WORK)
	$(MAKE) --no-print-directory reset-outputs
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) --stepping '$(HANDOFF_STEPPING)$(if $(GRADE_TITLE), of the $(GRADE_TITLE))' \
	  --source $(HANDOFF_WORK)/6_final.odb --copied-from $(HANDOFF_RESULTS)/6_final.odb

# The reset cuts of op_ready, reg_ack and reg_rdata on one stepping's
# views, with their own SDC, at each corner.
reset-outputs:
	pids=""; \
	for corner in ss tt ff; do \
	  FLOW_HOME=$(FLOW_HOME) HANDOFF_DIR=$(HANDOFF_DIR) CHECK_CORNER=$$corner \
	    sta -no_splash -exit scripts/check_reset_outputs.tcl > $(HANDOFF_WORK)/reset_outputs_$$corner.log 2>&1 & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -E '^(MISS|RESET OUTPUTS)|> (op_ready|reg_ack) ' $(HANDOFF_WORK)/reset_outputs_ss.log $(HANDOFF_WORK)/reset_outputs_tt.log \
	  $(HANDOFF_WORK)/reset_outputs_ff.log; \
	exit $$status

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# The block's levels and the wide-table derivative run side by side, each
# as one sequence of its own.
.PHONY: ci-block ci-block-steps ci-wide

ci:
	$(MAKE) -j2 ci-block ci-wide

ci-block:
	$(MAKE) -j1 ci-block-steps

ci-block-steps: lint check-vectors signoff-function signoff-function-b unit-array bench-two mutants-two synth reset-paths \
    pnr-place equivalence-placed early check-floorplan check-placed check-targets scan-shift xprop
	$(MAKE) GRADE=1ghz grade-early
	$(MAKE) GRADE=1ghz signoff-function-b
	signoff run signoff/efu_compact.toml --only lock --out build/compact/signoff/lock
	$(MAKE) GRADE=compact grade-early
	$(MAKE) GRADE=compact grade-check-floorplan
	$(MAKE) GRADE=compact signoff-function-c

# The derivative's lock, design and bench, the bench on the RTL of its
# steppings B and C, its flow through placement with the early check and
# the floorplan check, the tests of its table unit alone and with B's and
# C's register port, and its mutants
ci-wide:
	signoff run signoff/efu_wide.toml --only lock,design,bench --out build/wide/signoff/function
	$(MAKE) -j1 GRADE=wide signoff-function-b
	$(MAKE) -j1 GRADE=wide signoff-function-c
	$(MAKE) -j1 GRADE=wide grade-early
	$(MAKE) -j1 GRADE=wide grade-check-floorplan
	$(MAKE) -j1 unit-tables-wide
	$(MAKE) -j1 unit-wide-steppings
	$(MAKE) -j1 GRADE=wide mutants-wide

# The netlist proved in CI is the placed one, with scan swapped and stitched.
equivalence-placed: $(PNR_RESULTS)/3_place.v
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(PNR_RESULTS)/3_place.v

test: ci
