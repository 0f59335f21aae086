# ------------------------------------------------------------------
# sim.mk : testbench and unit-test runs in the simulator
# ------------------------------------------------------------------

POPPY    ?= poppy
ICG_MODEL = $(CURDIR)/tb/models/ICGx2_ASAP7_75t_L.v
UNIT_SEED ?= 1

.PHONY: bench unit unit-array unit-recon unit-regport unit-reduce

# Every run of the top-level bench in Verilator and in the simulator.
bench:
	SIMULATE=tools/simulate.sh scripts/run_bench.sh

unit: unit-array unit-regport unit-reduce unit-recon

unit-array:
	mkdir -p $(BUILD)/array
	$(PYTHON) tests/unit/array/reference.py --out $(BUILD)/array
	$(POPPY) sim -f tests/unit/array/efu_mul.f --top tb_efu_mul --seed $(UNIT_SEED)
	$(POPPY) sim -f tests/unit/array/efu_array.f --top tb_efu_array --seed $(UNIT_SEED)

unit-regport:
	$(POPPY) sim -f tests/unit/regport/files.f tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v \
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
