# ------------------------------------------------------------------
# sim.mk : testbench and unit-test runs in the simulator
# ------------------------------------------------------------------

POPPY    ?= poppy
ICG_MODEL = $(CURDIR)/tb/models/ICGx2_ASAP7_75t_L.v
UNIT_SEED ?= 1

.PHONY: bench bench-two unit unit-array unit-recon unit-regport unit-reduce unit-tables-wide \
        unit-wide-steppings wide-stepping-run

# Every run of the top-level bench in Verilator and in the simulator.
bench:
	SIMULATE=tools/simulate.sh scripts/run_bench.sh

unit: unit-array unit-regport unit-reduce unit-recon unit-tables-wide

# The array with three units (period 3) and then with two (period 4)
unit-array:
	mkdir -p $(BUILD)/array
	$(PYTHON) tests/unit/array/reference.py --out $(BUILD)/array
	$(POPPY) sim -f tests/unit/array/efu_mul.f --top tb_efu_mul --seed $(UNIT_SEED) \
	    +vectors=$(BUILD)/array/mul_vectors.hex
	for multipliers in 3 2; do \
	  $(POPPY) sim -f tests/unit/array/efu_array.f --top tb_efu_array -G NUM_MULTIPLIERS=$$multipliers \
	      --seed $(UNIT_SEED) +vectors=$(BUILD)/array/array_vectors.hex || exit 1; \
	done

unit-regport:
	$(POPPY) sim -f tests/unit/regport/files.f tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v \
	    tb/models/INVx1_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v \
	    $(ICG_MODEL) --top tb_efu_regport --seed $(UNIT_SEED) --timescale 1ps/1ps

unit-reduce:
	mkdir -p $(BUILD)/reduce/run
	$(PYTHON) tests/unit/reduce/vectors.py --out $(BUILD)/reduce/run --seed $(UNIT_SEED)
	cd $(BUILD)/reduce/run && $(POPPY) sim -F $(CURDIR)/tests/unit/reduce/files.f $(ICG_MODEL) \
	    --top tb_reduce +seed=$(UNIT_SEED) +threshold=1043

unit-recon:
	mkdir -p $(BUILD)/recon
	$(PYTHON) tests/unit/recon/gen_vectors.py --out $(BUILD)/recon
	cd $(BUILD)/recon && $(POPPY) sim -F $(CURDIR)/tests/unit/recon/files.f $(ICG_MODEL) \
	    --top tb_recon --timescale 1ns/1ps --seed $(UNIT_SEED) +seed=$(UNIT_SEED)

# Every run of the top-level bench on the block built with two units
# (period 4). The sign-off command's bench cannot set a parameter of the
# design, so a patch sets it, and the bench's latency and operand spacing,
# in a copy of the bench.
BENCH_TWO_RUN = $(BUILD)/bench_two

bench-two:
	rm -rf $(BENCH_TWO_RUN)
	mkdir -p $(BENCH_TWO_RUN)/src/tb
	cp tb/efu_tb.sv $(BENCH_TWO_RUN)/src/tb/
	patch -p1 -s -d $(BENCH_TWO_RUN)/src < tests/two/efu_tb.patch
	{ echo "+incdir+rtl"; ls $(RTL_FILES) tb/models/*.v; echo $(BENCH_TWO_RUN)/src/tb/efu_tb.sv; } > $(BENCH_TWO_RUN)/sources.f
	$(PYTHON) scripts/bench_runs.py --runs tb/runs.txt --design design.json --out $(BENCH_TWO_RUN)/runs --jobs 5 -- \
	    $(POPPY) sim -f $(BENCH_TWO_RUN)/sources.f --top efu_tb --timescale 1ns/1ps --threads 1

# The wide-table unit with the register port, at period 3 and then at
# period 4. Poppy exits 1 on $error, and a run without the verdict line
# fails too.
TABLES_WIDE_RUN    = build/wide/unit
TABLES_WIDE_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v \
                     tb/models/INVx1_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v $(ICG_MODEL)

unit-tables-wide:
	mkdir -p $(TABLES_WIDE_RUN)
	for multipliers in 3 2; do \
	  log=$(TABLES_WIDE_RUN)/multipliers_$$multipliers.log; \
	  $(POPPY) sim -f tests/unit/tables_wide/files.f $(TABLES_WIDE_MODELS) --top tb_efu_tables_wide \
	      -G NUM_MULTIPLIERS=$$multipliers --seed $(UNIT_SEED) --timescale 1ps/1ps > $$log 2>&1; \
	  status=$$?; cat $$log; \
	  test $$status -eq 0 && grep -q '^UNIT PASS' $$log || exit 1; \
	done

# The whole wide-table derivative with stepping C's and then stepping B's
# register port, each from its patched copy and at the derivative's core
# clock. Both run, and the target fails at the end if either failed.
WIDE_STEPPINGS_RUN = build/wide/unit_steppings

unit-wide-steppings:
	$(MAKE) --no-print-directory GRADE=wide stepping-c-sources stepping-b-sources
	status=0; \
	$(MAKE) --no-print-directory wide-stepping-run WIDE_STEPPING=C WIDE_STEPPING_SOURCES=build/wide/c/src || status=1; \
	$(MAKE) --no-print-directory wide-stepping-run WIDE_STEPPING=B WIDE_STEPPING_SOURCES=build/wide/b/src || status=1; \
	exit $$status

# One run on the copy in WIDE_STEPPING_SOURCES. Its file list takes the
# derivative's sources from design_wide.json with the copy's folder in
# front, and the bench reads that list through WIDE_STEPPING_LIST.
wide-stepping-run:
	@test -n "$(WIDE_STEPPING)" -a -d "$(WIDE_STEPPING_SOURCES)" || \
	  { echo "WIDE_STEPPING and an existing WIDE_STEPPING_SOURCES are needed"; exit 1; }
	mkdir -p $(WIDE_STEPPINGS_RUN)
	$(PYTHON) -c 'import json, sys; design = json.load(open("design_wide.json")); \
	  print("\n".join(["+incdir+" + sys.argv[1] + "/" + folder for folder in design["inc"]] + \
	                  [sys.argv[1] + "/" + name for name in design["files"]]))' \
	  $(WIDE_STEPPING_SOURCES) > $(WIDE_STEPPINGS_RUN)/sources_$(WIDE_STEPPING).f
	log=$(WIDE_STEPPINGS_RUN)/stepping_$(WIDE_STEPPING).log; \
	period_ps=$$($(PYTHON) -c 'import json; clocks = json.load(open("design_wide.json"))["clocks"]; \
	  print(round(1000 * next(clock["period_ns"] for clock in clocks if clock["port"] == "clk")))'); \
	WIDE_STEPPING_LIST=$(WIDE_STEPPINGS_RUN)/sources_$(WIDE_STEPPING).f \
	  $(POPPY) sim -f tests/unit/wide_steppings/files.f --top tb_efu_wide_steppings --threads 1 \
	  --seed $(UNIT_SEED) --timescale 1ps/1ps +stepping=$(WIDE_STEPPING) +clk_period_ps=$$period_ps \
	  > $$log 2>&1; \
	status=$$?; cat $$log; \
	test $$status -eq 0 && grep -q '^UNIT PASS' $$log

# ------------------------------------------------------------------
# Scan shift and four-state reset
# ------------------------------------------------------------------

SCAN_NETLIST  ?= $(PNR_RESULTS)/3_place.v
SCAN_FLAGS    ?=
XPROP_NETLIST ?= $(SCAN_NETLIST)
XPROP_BENCH    = $(CURDIR)/tests/xprop/xprop_tb.sv
XPROP_RUN      = $(POPPY) sim --top xprop_tb --timescale 1ns/1ps -nospecify --threads 1

.PHONY: scan-shift xprop xprop-rtl xprop-netlist

# Chains traced from the netlist and shifted in the four-state simulator.
# SCAN_FLAGS=--verilator adds a Verilator run (about two minutes to build).
scan-shift: $(SCAN_NETLIST)
	$(PYTHON) scripts/check_scan_shift.py --netlist $(SCAN_NETLIST) --out $(BUILD)/scan \
	    --simulate tools/simulate.sh $(SCAN_FLAGS)

xprop: xprop-rtl xprop-netlist

# Poppy exits 1 on $error, and a run without the verdict line fails too.
xprop-rtl:
	mkdir -p $(BUILD)/xprop/rtl
	cd $(BUILD)/xprop/rtl && $(XPROP_RUN) +incdir+$(CURDIR)/rtl $(abspath $(SYNTH_SOURCES)) \
	    $(CURDIR)/tb/models/*.v $(XPROP_BENCH) > run.log 2>&1; \
	  status=$$?; cat run.log; test $$status -eq 0 && grep -q '^XPROP PASS' run.log

xprop-netlist: $(XPROP_NETLIST)
	$(PYTHON) scripts/check_scan_shift.py --files-only --netlist $(XPROP_NETLIST) --out $(BUILD)/xprop/netlist
	cd $(BUILD)/xprop/netlist && $(XPROP_RUN) -f netlist.f $(XPROP_BENCH) > run.log 2>&1; \
	  status=$$?; cat run.log; test $$status -eq 0 && grep -q '^XPROP PASS' run.log
