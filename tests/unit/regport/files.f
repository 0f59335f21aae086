rtl/efu_sync.v
rtl/efu_reset_sync.v
rtl/efu_clock_gate.v
rtl/efu_sram_256x64.v
rtl/efu_sram_256x32.v
rtl/efu_tables.v
rtl/efu_regport.v
tests/unit/regport/tb_efu_regport.sv
