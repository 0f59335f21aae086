# ------------------------------------------------------------------
# tools.mk : tool paths, synthesis and equivalence rules
# ------------------------------------------------------------------

GATESYN   ?= gatesyn
EQCHECK   ?= eqcheck
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

# design.json names the sources once it exists; until then rtl/ does.
# Stepping B names its patched copy.
DESIGN_JSON ?= design.json

ifneq ($(wildcard $(DESIGN_JSON)),)
design_key      = $(shell $(PYTHON) -c 'import json; value = json.load(open("$(DESIGN_JSON)"))["$(1)"]; print(" ".join(value) if isinstance(value, list) else value or "")')
SYNTH_TOP      := $(call design_key,top)
SYNTH_SOURCES  := $(call design_key,files)
SYNTH_INCLUDES := $(call design_key,inc)
SYNTH_MACROS   := $(call design_key,macros)
else
SYNTH_TOP      := efu
SYNTH_SOURCES  := $(wildcard rtl/*.v)
SYNTH_INCLUDES := rtl
SYNTH_MACROS   := fakeram_256x64 fakeram7_256x32
endif

SYNTH_SDC         ?= constraints/efu_func.sdc
SYNTH_LIBRARY_DIR ?=
SYNTH_PARAMETERS  ?=
SYNTH_DIR         := $(or $(SYNTH_BUILD),$(BUILD))/synth
SYNTH_NETLIST     := $(SYNTH_DIR)/$(SYNTH_TOP).v

SYNTH_INPUTS := $(sort $(SYNTH_SOURCES) \
                       $(foreach folder,$(SYNTH_INCLUDES),$(wildcard $(folder)/*.vh $(folder)/*.svh)) \
                       $(wildcard constraints/*.sdc) \
                       $(foreach folder,$(SYNTH_LIBRARY_DIR),$(wildcard $(folder)/*.v)) \
                       tools/synth.tcl)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

.PHONY: synth FORCE

FORCE:

synth: $(SYNTH_NETLIST)

# The stamp holds a hash of every input and setting. It is rewritten only
# when that hash changes, so synthesis follows content and not file dates.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(GATESYN) --version; \
	   echo "top $(SYNTH_TOP) includes $(SYNTH_INCLUDES) macros $(SYNTH_MACROS) library $(SYNTH_LIBRARY_DIR) parameters $(SYNTH_PARAMETERS) period $(EFU_CLK_PERIOD)"; \
	   sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_SOURCES="$(SYNTH_SOURCES)" SYNTH_INCLUDES="$(SYNTH_INCLUDES)" SYNTH_MACROS="$(SYNTH_MACROS)" \
	SYNTH_LIBRARY_DIR="$(SYNTH_LIBRARY_DIR)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" FLOW_HOME=$(FLOW_HOME) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.txt

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its working folder,
# so it runs in the real build folder with its inputs one level below.
# The rest of the project sets the EQUIVALENCE_ variables, and the
# checker's own follow them.
EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_NETLIST     ?= $(EQUIVALENCE_NETLIST)
EQCHECK_DIR     := $(BUILD)/eqcheck
EQCHECK_JOB     := tools/eqcheck/efu.yaml

# Stepping B names the RTL register that its connected spare flop holds.
EQUIVALENCE_SPARE_REGISTER ?=
EQCHECK_SPARE_REGISTER     ?= $(EQUIVALENCE_SPARE_REGISTER)

# Every threshold voltage is listed, since repair in the flow may use any.
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQCHECK_LIBS := $(foreach vt,LVT RVT SLVT,$(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                                     $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                                     $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                                     $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                                     $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                $(foreach macro,$(SYNTH_MACROS),$(ASAP7_NLDM)/$(macro).lib)

comma := ,
EQCHECK_LIB_LIST = [$(subst ' ','$(comma) ',$(strip $(foreach lib,$(EQCHECK_LIBS),'$(realpath $(lib))')))]

.PHONY: eqcheck

eqcheck: $(EQCHECK_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	    $(addprefix -I ,$(SYNTH_INCLUDES)) $(addprefix -y ,$(SYNTH_LIBRARY_DIR)) $(addprefix -G,$(SYNTH_PARAMETERS)) \
	    --remove-port scan_out \
	    --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(SYNTH_SOURCES) \
	    > $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck/drop_port.py scan_out $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/net.v
	if [ -n "$(EQCHECK_SPARE_REGISTER)" ]; then \
	  $(PYTHON) tools/eqcheck/name_spare.py $(EQCHECK_SPARE_REGISTER) $(SYNTH_NETLIST) $(EQCHECK_DIR)/in/net.v $(EQCHECK_DIR)/in/named.v && \
	  mv $(EQCHECK_DIR)/in/named.v $(EQCHECK_DIR)/in/net.v || exit 1; fi
	if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages; else mkdir $(EQCHECK_DIR)/in/stages; fi
	sed "s|@LIBS@|$(EQCHECK_LIB_LIST)|" $(EQCHECK_JOB) > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; echo "eqcheck exit $$status"; test $$status -eq 0

# The name that the rest of the project uses for this step.
.PHONY: equivalence
equivalence: eqcheck
