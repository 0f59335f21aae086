# ------------------------------------------------------------------
# pnr.mk : layout flow, hand-off views and copies on laypnr
# ------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
PNR_EXE     ?= /usr/local/bin/laypnr
PNR_CORES   ?= 4
PNR_WORK    ?= $(CURDIR)/build/flow
PNR_NETLIST ?= $(CURDIR)/build/synth/efu.v
PNR_SDC     ?= $(CURDIR)/constraints/efu_func.sdc
PNR_CONFIG  ?= $(CURDIR)/flow/config.mk
PNR_RESULTS  = $(PNR_WORK)/results/asap7/efu/base
PNR_MAKEFILE := $(lastword $(MAKEFILE_LIST))

# The platform overwrites DONT_USE_CELLS, so the full list goes on the
# command line. DFFHQx4 has no scan twin.
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The netlist and SDC are put in place by hand and named with -o, so that
# the flow never runs its own synthesis.
# The tree builder spends skew on timing unless it is bounded. The bound
# is its own option, so it is kept here.
PNR_SKEW_ARGS = -max_skew 30

# HOLD_REPAIR_PADDING = 0 in a layout's settings has every hold repair
# of the flow add delay only at ends under the hold margin, through a
# hook that wraps the flow's repair call.
PNR_HOLD_HOOK = $(if $(filter 0,$(HOLD_REPAIR_PADDING)),PLATFORM_TCL=$(CURDIR)/tools/pnr_hold_repair.tcl)

PNR_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_CONFIG) \
  $(PNR_HOLD_HOOK) \
  CTS_SKEW_ARGS='$(PNR_SKEW_ARGS)' \
  WORK_HOME=$(PNR_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_CORES) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) \
  SDC_FILE=$(PNR_SDC) \
  DONT_USE_CELLS='$(PNR_DONT_USE)' \
  -o $(PNR_RESULTS)/1_2_yosys.v \
  -o $(PNR_RESULTS)/1_2_yosys.sdc

.PHONY: pnr-floorplan pnr-place pnr-replace pnr-report pnr-macro-paths pnr-flavors pnr-clean \
  pnr-cts pnr-grt pnr-route pnr-eco pnr-fill pnr-final pnr-gds final-copies pnr-views pnr-all

$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST)
	mkdir -p $(PNR_RESULTS)
	cp $< $@

# The SDC is sourced from its own folder, where it finds the files it
# sources in turn.
$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_SDC)
	mkdir -p $(PNR_RESULTS)
	echo "source $(abspath $(PNR_SDC))" > $@

# OpenROAD cannot read laypnr's databases, so each stage is also written
# as DEF for the checks and the picture.
$(PNR_RESULTS)/%.def: $(PNR_RESULTS)/%.odb
	echo "read_db $<" > $(PNR_WORK)/write_def.tcl
	echo "write_def $@" >> $(PNR_WORK)/write_def.tcl
	$(PNR_EXE) -no_splash -exit $(PNR_WORK)/write_def.tcl

# The placed netlist, with scan flops swapped and chains stitched, for the
# equivalence check.
$(PNR_RESULTS)/%.v: $(PNR_RESULTS)/%.odb
	echo "read_db $<" > $(PNR_WORK)/write_netlist.tcl
	echo "write_verilog $@" >> $(PNR_WORK)/write_netlist.tcl
	$(PNR_EXE) -no_splash -exit $(PNR_WORK)/write_netlist.tcl

pnr-floorplan: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) floorplan
	$(MAKE) -f $(PNR_MAKEFILE) $(PNR_RESULTS)/2_floorplan.def

pnr-place: pnr-floorplan
	$(PNR_FLOW) place
	$(MAKE) -f $(PNR_MAKEFILE) $(PNR_RESULTS)/3_place.def $(PNR_RESULTS)/3_place.v

# Placement again on the saved floorplan, after a change to its hooks.
pnr-replace:
	$(PNR_FLOW) clean_place
	$(MAKE) -f $(PNR_MAKEFILE) pnr-place

pnr-report:
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report

# Slack at the table macros and their capture registers after global route
pnr-macro-paths:
	$(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_macro_paths.tcl RUN_LOG_NAME_STEM=5_macro_paths

# Flavor and slack of every cell at one saved stage (EFU_FLAVOR_STAGE)
pnr-flavors:
	@test -n "$(EFU_FLAVOR_STAGE)" || { echo "EFU_FLAVOR_STAGE is not set"; exit 1; }
	EFU_FLAVOR_STAGE=$(EFU_FLAVOR_STAGE) $(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report_flavors.tcl \
	  RUN_LOG_NAME_STEM=5_flavors_$(EFU_FLAVOR_STAGE)

pnr-clean:
	rm -rf $(PNR_WORK)/results $(PNR_WORK)/logs $(PNR_WORK)/reports $(PNR_WORK)/objects

# ------------------------------------------------------------------
# Clock tree to GDS
# ------------------------------------------------------------------

# Each stage starts from the database that the stage before it saved, so
# that a changed hook reruns only its own stage and those after it.
pnr-cts:
	$(PNR_FLOW) do-cts

pnr-grt:
	$(PNR_FLOW) do-grt

# The router's own database is kept as 5_2_route_drt.odb. The ECO stage
# reads it and writes 5_2_route.odb, which fill then takes, so the ECO
# can run again without routing again.
pnr-route:
	$(PNR_FLOW) do-5_2_route
	cp $(PNR_RESULTS)/5_2_route.odb $(PNR_RESULTS)/5_2_route_drt.odb

# Outputs are removed first and looked for after, so that a database of
# an earlier run never stands in for one that this run did not write.
# ECO_REMOVAL = 1 in a layout's settings runs flow/eco_removal.tcl in
# shift mode after the functional pass, on that pass's database.
pnr-eco:
	rm -f $(PNR_RESULTS)/5_2_eco_shift.odb $(PNR_RESULTS)/5_2_route.odb $(PNR_RESULTS)/5_2_eco_func.odb
	printf 'set ::clock_tree_built 1\nsource %s\n' $(CURDIR)/constraints/efu_shift.sdc \
	  > $(PNR_RESULTS)/5_2_eco_shift.sdc
	$(PNR_FLOW) run ECO_INPUT=5_2_route_drt.odb ECO_SDC=5_2_eco_shift.sdc \
	  ECO_OUTPUT=5_2_eco_shift.odb RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_shift
	test -s $(PNR_RESULTS)/5_2_eco_shift.odb
ifeq ($(ECO_REMOVAL),1)
	$(PNR_FLOW) run ECO_INPUT=5_2_eco_shift.odb ECO_SDC=5_1_grt.sdc \
	  ECO_OUTPUT=5_2_eco_func.odb RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_func
	test -s $(PNR_RESULTS)/5_2_eco_func.odb
	$(PNR_FLOW) run ECO_INPUT=5_2_eco_func.odb ECO_SDC=5_2_eco_shift.sdc \
	  ECO_OUTPUT=5_2_route.odb RUN_SCRIPT=$(CURDIR)/flow/eco_removal.tcl RUN_LOG_NAME_STEM=5_2_eco_removal
else
	$(PNR_FLOW) run ECO_INPUT=5_2_eco_shift.odb ECO_SDC=5_1_grt.sdc \
	  ECO_OUTPUT=5_2_route.odb RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_func
endif
	test -s $(PNR_RESULTS)/5_2_route.odb

pnr-fill:
	$(PNR_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

pnr-final:
	$(PNR_FLOW) do-finish

# The merge stamps the library and every cell with the time of writing.
# The stamps are cleared, so that the same layout always gives the same
# file and checksum.
PYTHON         ?= python3
GDS_ZERO_DATES  = $(PYTHON) $(CURDIR)/scripts/gds_zero_dates.py

pnr-gds:
	$(PNR_FLOW) do-gds
	$(GDS_ZERO_DATES) $(PNR_RESULTS)/6_final.gds

# ------------------------------------------------------------------
# Stable copies for sign-off
# ------------------------------------------------------------------

FINAL_DIR ?= $(CURDIR)/build/final

final-copies:
	mkdir -p $(FINAL_DIR)
	cp $(PNR_RESULTS)/6_final.def $(FINAL_DIR)/efu.def
	cp $(PNR_RESULTS)/6_final.gds $(FINAL_DIR)/efu.gds
	cp $(PNR_RESULTS)/6_final.v   $(FINAL_DIR)/efu.v

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Stepping A is the flow's base variant, and steppings B and C the
# metal-only changes in variants b and c.
HANDOFF_STEPPING  ?= A
HANDOFF_VARIANT_A  = base
HANDOFF_VARIANT_B  = b
HANDOFF_VARIANT_C  = c
HANDOFF_VARIANT    = $(HANDOFF_VARIANT_$(HANDOFF_STEPPING))
HANDOFF_RESULTS    = $(PNR_WORK)/results/asap7/efu/$(HANDOFF_VARIANT)
HANDOFF_BUILD     := $(abspath $(or $(BUILD),build))
HANDOFF_DIR       ?= $(HANDOFF_BUILD)/handoff/$(HANDOFF_STEPPING)
HANDOFF_WORK      ?= $(HANDOFF_BUILD)/handoff/work/$(HANDOFF_STEPPING)

# Views are named after the sign-off corners, each paired with the
# flow's name for its Liberty list. The flow has no typical list, so it
# is given here.
HANDOFF_CORNERS = ss:slow tt:typical ff:fast

HANDOFF_FLOW = $(PNR_FLOW) FLOW_VARIANT=$(HANDOFF_VARIANT) VIEWS_DIR=$(HANDOFF_DIR) \
  VIEWS_DATABASE=$(HANDOFF_WORK)/6_final.odb TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

.PHONY: handoff-database handoff-layout handoff-models

handoff-database:
	@test -n "$(HANDOFF_VARIANT)" || { echo "stepping $(HANDOFF_STEPPING): not A, B or C"; exit 1; }
	@for file in 6_final.odb 6_final.def 6_final.gds; do \
	  test -s $(HANDOFF_RESULTS)/$$file || \
	    { echo "stepping $(HANDOFF_STEPPING): no $(HANDOFF_RESULTS)/$$file"; exit 1; }; done

# GDS, SPEF at each corner, abstract and netlist. Every view is written
# from one copy of the routed database, so that a flow run writing the
# variant meanwhile cannot mix two layouts in one hand-off.
handoff-layout: handoff-database
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_WORK)/
	$(GDS_ZERO_DATES) $(HANDOFF_WORK)/6_final.gds -o $(HANDOFF_DIR)/efu.gds
	for pair in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_FLOW) run CORNERS=$${pair#*:} VIEWS_CORNER=$${pair%:*} RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	    RUN_LOG_NAME_STEM=7_handoff_parasitics_$${pair%:*} || exit 1; done
	for view in efu.lef efu.v efu_ss.spef efu_tt.spef efu_ff.spef; do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "missing view $$view"; exit 1; }; done

# Timing models, from the hand-off SDC of each mode that the step between
# the two writes. Shift is timed for setup at SS and hold at FF, so its
# models are written at those two corners alone.
HANDOFF_SHIFT_CORNERS = ss:slow ff:fast

handoff-models:
	for mode in func shift; do \
	  grep -v '^set_driving_cell' $(HANDOFF_DIR)/efu_$$mode.sdc > $(HANDOFF_WORK)/efu_$${mode}_model.sdc || exit 1; done
	for pair in $(HANDOFF_CORNERS); do \
	  rm -f $(HANDOFF_DIR)/efu_$${pair%:*}.lib; \
	  $(HANDOFF_FLOW) run CORNERS=$${pair#*:} VIEWS_CORNER=$${pair%:*} RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	    VIEWS_SDC=$(HANDOFF_WORK)/efu_func_model.sdc RUN_LOG_NAME_STEM=7_handoff_model_$${pair%:*} || exit 1; \
	  test -s $(HANDOFF_DIR)/efu_$${pair%:*}.lib || { echo "missing view efu_$${pair%:*}.lib"; exit 1; }; done
	for pair in $(HANDOFF_SHIFT_CORNERS); do \
	  rm -f $(HANDOFF_DIR)/efu_shift_$${pair%:*}.lib; \
	  $(HANDOFF_FLOW) run CORNERS=$${pair#*:} VIEWS_CORNER=$${pair%:*} VIEWS_MODEL=efu_shift_$${pair%:*} \
	    RUN_SCRIPT=$(CURDIR)/flow/views.tcl VIEWS_SDC=$(HANDOFF_WORK)/efu_shift_model.sdc \
	    RUN_LOG_NAME_STEM=7_handoff_model_shift_$${pair%:*} || exit 1; \
	  test -s $(HANDOFF_DIR)/efu_shift_$${pair%:*}.lib || { echo "missing view efu_shift_$${pair%:*}.lib"; exit 1; }; done

# Stepping A's views close the whole flow.
pnr-views:
	$(MAKE) -f $(CURDIR)/Makefile handoff STEPPING=A

# ------------------------------------------------------------------
# Metal-only steppings
# ------------------------------------------------------------------

# A metal-only stepping is a flow variant that starts from the final
# database of the stepping before it: B from A (the base variant), and C
# of the compact derivative from B. The spares are chosen first on a
# scratch session of that database, and the change is then made on its
# own database, written as the fill stage's output. The variant then
# runs only the final report and the GDS merge. The synthesized netlist
# of A names the threshold's loads.
# The plan alone is also a step of its own, for a layout whose stepping
# is planned but not built.
# $(call pnr_plan,variant,variant before,name of the stepping before)
define pnr_plan
	test -s $(PNR_WORK)/results/asap7/efu/$(2)/6_final.odb
	rm -rf $(PNR_WORK)/results/asap7/efu/$(1) $(PNR_WORK)/logs/asap7/efu/$(1) $(PNR_WORK)/reports/asap7/efu/$(1)
	mkdir -p $(PNR_WORK)/results/asap7/efu/$(1)
	cp $(PNR_WORK)/results/asap7/efu/$(2)/6_final.odb $(PNR_WORK)/results/asap7/efu/$(1)/6_0_$(3).odb
	cp $(PNR_WORK)/results/asap7/efu/$(2)/6_final.sdc $(PNR_WORK)/results/asap7/efu/$(1)/6_0_$(3).sdc
	$(PNR_FLOW) FLOW_VARIANT=$(1) run ECO_INPUT=6_0_$(3).odb ECO_SDC=6_0_$(3).sdc \
	  ECO_SYNTH_NETLIST=$(PNR_NETLIST) ECO_SPARE_PLAN=$(PNR_WORK)/results/asap7/efu/$(1)/6_0_stepping_$(1)_plan.txt \
	  RUN_SCRIPT=$(CURDIR)/flow/stepping_$(1)_plan.tcl RUN_LOG_NAME_STEM=6_0_stepping_$(1)_plan
	test -s $(PNR_WORK)/results/asap7/efu/$(1)/6_0_stepping_$(1)_plan.txt
endef

# $(call pnr_metal_only,variant,variant before,name of the stepping before)
define pnr_metal_only
	$(call pnr_plan,$(1),$(2),$(3))
	$(PNR_FLOW) FLOW_VARIANT=$(1) run ECO_INPUT=6_0_$(3).odb ECO_SDC=6_0_$(3).sdc \
	  ECO_OUTPUT=6_1_fill.odb ECO_SYNTH_NETLIST=$(PNR_NETLIST) \
	  ECO_SPARE_PLAN=$(PNR_WORK)/results/asap7/efu/$(1)/6_0_stepping_$(1)_plan.txt \
	  RUN_SCRIPT=$(CURDIR)/flow/stepping_$(1).tcl RUN_LOG_NAME_STEM=6_0_stepping_$(1)
	test -s $(PNR_WORK)/results/asap7/efu/$(1)/6_1_fill.odb
	cp $(PNR_WORK)/results/asap7/efu/$(1)/6_0_$(3).sdc $(PNR_WORK)/results/asap7/efu/$(1)/6_1_fill.sdc
	cp $(PNR_WORK)/results/asap7/efu/$(1)/6_0_$(3).sdc $(PNR_WORK)/results/asap7/efu/$(1)/6_final.sdc
	$(PNR_FLOW) FLOW_VARIANT=$(1) do-6_report do-gds
	$(GDS_ZERO_DATES) $(PNR_WORK)/results/asap7/efu/$(1)/6_final.gds
	for view in 6_final.odb 6_final.def 6_final.v 6_final.gds; do \
	  test -s $(PNR_WORK)/results/asap7/efu/$(1)/$$view || { echo "missing $$view of variant $(1)"; exit 1; }; done
endef

# Slack at every point of a change, in the stepping before and after it,
# at SS and FF in both modes, from each final database and its extracted
# parasitics. Each session loads one corner and one mode.
# $(call stepping_paths,variant,variant before,stepping letters before:after)
# The sessions go to STEPPING_PATHS_DIR under the variant's results.
STEPPING_PATHS_DIR ?= paths

define stepping_paths
	test -s $(PNR_WORK)/results/asap7/efu/$(1)/6_0_stepping_$(1)_points.txt
	test -s $(PNR_WORK)/results/asap7/efu/$(1)/6_0_stepping_$(1)_plan.txt
	rm -rf $(PNR_WORK)/results/asap7/efu/$(1)/$(STEPPING_PATHS_DIR)
	mkdir -p $(PNR_WORK)/results/asap7/efu/$(1)/$(STEPPING_PATHS_DIR)
	for variant in $(2) $(1); do for mode in func shift; do \
	  printf 'set ::clock_tree_built 1\nsource %s\n' $(CURDIR)/constraints/efu_$$mode.sdc \
	    > $(PNR_WORK)/results/asap7/efu/$$variant/6_paths_$$mode.sdc; done; done
	flop=$$(sed -n 's/^flop  *//p' $(PNR_WORK)/results/asap7/efu/$(1)/6_0_stepping_$(1)_plan.txt); pids=""; \
	for stepping in $(word 1,$(subst :, ,$(3))):$(2) $(word 2,$(subst :, ,$(3))):$(1); do for mode in func shift; do for corner in slow fast; do \
	  name=$${stepping%:*}_$${mode}_$$corner; variant=$${stepping#*:}; \
	  $(PNR_FLOW) FLOW_VARIANT=$$variant NUM_CORES=1 run ECO_INPUT=6_final.odb ECO_SDC=6_paths_$$mode.sdc CORNERS=$$corner \
	    PATHS_SPEF=$(PNR_WORK)/results/asap7/efu/$$variant/6_final.spef \
	    PATHS_POINTS=$(PNR_WORK)/results/asap7/efu/$(1)/6_0_stepping_$(1)_points.txt PATHS_FLOP=$$flop \
	    PATHS_NAMED=$(PNR_WORK)/results/asap7/efu/$(1)/6_0_stepping_$(1)_named.txt \
	    PATHS_OUT=$(PNR_WORK)/results/asap7/efu/$(1)/$(STEPPING_PATHS_DIR)/$$name.txt RUN_SCRIPT=$(CURDIR)/flow/stepping_paths.tcl \
	    RUN_LOG_NAME_STEM=6_paths_$$name > $(PNR_WORK)/results/asap7/efu/$(1)/$(STEPPING_PATHS_DIR)/$$name.log 2>&1 & pids="$$pids $$!"; \
	done; done; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { tail -n 3 $(PNR_WORK)/results/asap7/efu/$(1)/$(STEPPING_PATHS_DIR)/*.log; exit 1; }
	$(PYTHON) $(CURDIR)/scripts/stepping_paths.py $(PNR_WORK)/results/asap7/efu/$(1)/$(STEPPING_PATHS_DIR) --steppings $(subst :, ,$(3)) \
	  --out $(PNR_WORK)/results/asap7/efu/$(1)/$(STEPPING_PATHS_DIR)/paths.rst
endef

PNR_B_RESULTS = $(PNR_WORK)/results/asap7/efu/b
PNR_C_RESULTS = $(PNR_WORK)/results/asap7/efu/c
FINAL_B_DIR  ?= $(CURDIR)/build/final_b
FINAL_C_DIR  ?= $(CURDIR)/build/final_c

.PHONY: pnr-stepping-b pnr-stepping-c pnr-plan-b pnr-plan-c stepping-b-paths stepping-c-paths stepping-c-paths-a \
  final-copies-b final-copies-c

pnr-stepping-b:
	$(call pnr_metal_only,b,base,stepping_a)

pnr-stepping-c:
	$(call pnr_metal_only,c,b,stepping_b)

pnr-plan-b:
	$(call pnr_plan,b,base,stepping_a)

pnr-plan-c:
	$(call pnr_plan,c,b,stepping_b)

stepping-b-paths:
	$(call stepping_paths,b,base,A:B)

stepping-c-paths:
	$(call stepping_paths,c,b,B:C)

# Stepping C's points and named paths timed in stepping A, against C,
# for the operand's path through the compare in both
stepping-c-paths-a: STEPPING_PATHS_DIR = paths_a
stepping-c-paths-a:
	$(call stepping_paths,c,base,A:C)

final-copies-b:
	mkdir -p $(FINAL_B_DIR)
	cp $(PNR_B_RESULTS)/6_final.def $(FINAL_B_DIR)/efu.def
	cp $(PNR_B_RESULTS)/6_final.gds $(FINAL_B_DIR)/efu.gds
	cp $(PNR_B_RESULTS)/6_final.v   $(FINAL_B_DIR)/efu.v

final-copies-c:
	mkdir -p $(FINAL_C_DIR)
	cp $(PNR_C_RESULTS)/6_final.def $(FINAL_C_DIR)/efu.def
	cp $(PNR_C_RESULTS)/6_final.gds $(FINAL_C_DIR)/efu.gds
	cp $(PNR_C_RESULTS)/6_final.v   $(FINAL_C_DIR)/efu.v

# ------------------------------------------------------------------
# Whole flow
# ------------------------------------------------------------------

PNR_STAGES = pnr-place pnr-cts pnr-grt pnr-route pnr-eco pnr-fill pnr-final pnr-gds final-copies

pnr-all:
	for stage in $(PNR_STAGES); do $(MAKE) -f $(PNR_MAKEFILE) $$stage || exit 1; done

# ------------------------------------------------------------------
# Own layout checks
# ------------------------------------------------------------------

# The project's floorplan, placement and target checks read DEF and run
# in the layout tool. CHECK_SCRIPT names the check, and CHECK_DEF and
# CHECK_FLOORPLAN_DEF, when set, the layout it reads.
CHECK_THREADS ?= 4
LAYOUT_CHECK   = $(PNR_EXE) -no_splash -exit -threads $(CHECK_THREADS)

.PHONY: layout-check

layout-check:
	@test -n "$(CHECK_SCRIPT)" || { echo "CHECK_SCRIPT is not set"; exit 1; }
	$(LAYOUT_CHECK) $(CHECK_SCRIPT)
