rtl/efu_sync.v
rtl/efu_reset_sync.v
rtl/efu_clock_gate.v
rtl/wide/efu_sram_256x128.v
rtl/efu_sram_256x32.v
rtl/wide/efu_tables.v
rtl/efu_regport.v
tests/unit/tables_wide/tb_efu_tables_wide.sv
