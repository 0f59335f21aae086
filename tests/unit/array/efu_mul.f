tests/unit/array/tb_efu_mul.sv
rtl/efu_mul.v
