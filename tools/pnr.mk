# ------------------------------------------------------------------
# pnr.mk : layout flow, hand-off views and copies on laypnr
# ------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
PNR_EXE     ?= /usr/local/bin/laypnr
PNR_CORES   ?= 4
PNR_WORK    ?= $(CURDIR)/build/flow
PNR_NETLIST ?= $(CURDIR)/build/synth/efu.v
PNR_SDC     ?= $(CURDIR)/constraints/efu_func.sdc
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

PNR_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  CTS_SKEW_ARGS='$(PNR_SKEW_ARGS)' \
  WORK_HOME=$(PNR_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_CORES) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) \
  SDC_FILE=$(PNR_SDC) \
  DONT_USE_CELLS='$(PNR_DONT_USE)' \
  -o $(PNR_RESULTS)/1_2_yosys.v \
  -o $(PNR_RESULTS)/1_2_yosys.sdc

.PHONY: pnr-floorplan pnr-place pnr-replace pnr-report pnr-clean \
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
pnr-eco:
	rm -f $(PNR_RESULTS)/5_2_eco_shift.odb $(PNR_RESULTS)/5_2_route.odb
	printf 'set ::clock_tree_built 1\nsource %s\n' $(CURDIR)/constraints/efu_shift.sdc \
	  > $(PNR_RESULTS)/5_2_eco_shift.sdc
	$(PNR_FLOW) run ECO_INPUT=5_2_route_drt.odb ECO_SDC=5_2_eco_shift.sdc \
	  ECO_OUTPUT=5_2_eco_shift.odb RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_shift
	test -s $(PNR_RESULTS)/5_2_eco_shift.odb
	$(PNR_FLOW) run ECO_INPUT=5_2_eco_shift.odb ECO_SDC=5_1_grt.sdc \
	  ECO_OUTPUT=5_2_route.odb RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_func
	test -s $(PNR_RESULTS)/5_2_route.odb

pnr-fill:
	$(PNR_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

pnr-final:
	$(PNR_FLOW) do-finish

pnr-gds:
	$(PNR_FLOW) do-gds

# ------------------------------------------------------------------
# Stable copies for sign-off
# ------------------------------------------------------------------

FINAL_DIR = $(CURDIR)/build/final

final-copies:
	mkdir -p $(FINAL_DIR)
	cp $(PNR_RESULTS)/6_final.def $(FINAL_DIR)/efu.def
	cp $(PNR_RESULTS)/6_final.gds $(FINAL_DIR)/efu.gds
	cp $(PNR_RESULTS)/6_final.v   $(FINAL_DIR)/efu.v

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Each corner is written in a session of its own, with that corner alone
# loaded.
VIEWS_DIR = $(FINAL_DIR)/views

VIEWS = efu_slow.lib efu_fast.lib efu_slow.spef efu_fast.spef efu.lef efu.v efu.sdc

pnr-views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(PNR_RESULTS)/6_final.sdc > $(PNR_RESULTS)/6_final_views.sdc
	cp $(PNR_RESULTS)/6_final_views.sdc $(VIEWS_DIR)/efu.sdc
	$(PNR_FLOW) run CORNERS=slow VIEWS_DIR=$(VIEWS_DIR) \
	  RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_slow
	$(PNR_FLOW) run CORNERS=fast VIEWS_DIR=$(VIEWS_DIR) \
	  RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_fast
	for view in $(VIEWS); do \
	  test -s $(VIEWS_DIR)/$$view || { echo "missing view $$view"; exit 1; }; done

# ------------------------------------------------------------------
# Whole flow
# ------------------------------------------------------------------

PNR_STAGES = pnr-place pnr-cts pnr-grt pnr-route pnr-eco pnr-fill pnr-final pnr-gds final-copies pnr-views

pnr-all:
	for stage in $(PNR_STAGES); do $(MAKE) -f $(PNR_MAKEFILE) $$stage || exit 1; done
