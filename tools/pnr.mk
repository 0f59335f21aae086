# ------------------------------------------------------------------
# pnr.mk : layout flow through placement on laypnr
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
PNR_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(PNR_WORK) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_CORES) \
  SYNTH_NETLIST_FILES=$(PNR_NETLIST) \
  SDC_FILE=$(PNR_SDC) \
  DONT_USE_CELLS='$(PNR_DONT_USE)' \
  -o $(PNR_RESULTS)/1_2_yosys.v \
  -o $(PNR_RESULTS)/1_2_yosys.sdc

.PHONY: pnr-floorplan pnr-place pnr-replace pnr-report pnr-clean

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
